Run full-1: make signoff from an empty build folder
===================================================

Run full-1 is ``make -j 2 signoff`` on a clean clone of commit 8fd9e81 with an empty build folder,
the first run of the whole chain as one command: the tile's flow, its sign-off, the cluster's flow
beside it, the cluster's sign-off, the hand-off views, the project's checks and the verdicts. It
started at 17:24, and the cluster's flow reached its final database at 22:34. The run was stopped
there when the session ended, and taken up again in the next session with the same command, since
``flow/source_dates.py`` gives every unchanged file its recorded date and make keeps each stage whose
inputs' content is unchanged. The tile is signed off, the cluster's sign-off is open on the
port-buffer 'tool:' row alone, and every project check passes but flat timing.

Tile
----

The tile's flow took 60 minutes (detailed routing 48.5 of them, on 6 threads). Its netlist, DEF,
SS and FF views and abstract equal those of tile-final-4 line for line, apart from dates (the TT view
and the SPEF were not compared). The
tile's sign-off gave SIGNOFF PASS with 27 checks in 12 minutes (-j 8): setup +22.4 ps at SS, hold
+8.4 ps at FF, 11.07 mW, IR drop 0.55%, the same figures as tile-final-4.

Cluster
-------

=====================  ============  ==================================================
stage                  minutes       note
=====================  ============  ==================================================
synthesis to pdn       1.4
global placement       11.7
detailed placement     3.1
clock tree             41.4
global route           9.3
detailed route         39.4          0 violations left, 14 threads
ECO                    67.7
flavours               28.4
hold                   about 50
final report           3.7
=====================  ============  ==================================================

The flow's final report on the final database, against cluster-final-6's:

==================================  ============  ===============
figure                              full-1        cluster-final-6
==================================  ============  ===============
setup WNS at SS                     +0.1 ps       +3.2 ps
hold WNS at FF                      +2.9 ps       +4.9 ps
hold WNS at SS                      +27.3 ps      +30.2 ps
max slew violations                 2             0
tile registers from the top's mean  -46.0 ps SS,  -45.4 ps SS,
                                    -25.7 ps FF   -25.6 ps FF
==================================  ============  ===============

The two slew misses are at SS on top nets driven by tile 15's outputs straight to a placement buffer
of the top, 83 and 92 um away: ``mon_error[5]`` at ``place5570/A`` (419 ps against 320 ps) and
``mon_sample[7]`` at ``place5521/A`` (338 ps). The ECO stages route the cluster again but repair no
slew afterwards, so a run that routes these nets a little longer keeps the miss. The sign-off's
electrical check is expected to fail on them; it had not run when the session ended.

The cluster did not repeat cluster-final-6 exactly. Placement and the tree before repair were
equal as DEF, but after the tree stage's repair seven clock buffers of the register tree
(``clkbuf_1_0_3_clk_core_registers`` and others) stood on the same sites with the other mirror
orientation, which moved some clock arrivals by up to 0.3 ps (setup -9.5 ps against -9.2 ps after the
tree). Global routing then diverged further (tile pin spread 8.5 ps against 15.1 ps at SS). The tree
stage ends with ``optimize_mirroring``; the cause of the difference was not found. The ECO stage's
balance made the same choice as in cluster-final-6 (one more tap-chain buffer out).

Taken up again
--------------

The run was taken up again in the same clone with the same command after the hold stage gained a
slew and capacitance repair on the ECO stage's extraction (commit 2f3f593). Content-based staleness
kept every stage up to the flavour database; the tile's sign-off ran again, since the histogram
benches had changed, and the cluster was built again from the hold stage on::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
    design rules on the extraction: 2 slew and 0 capacitance violations before repair, 0 and 0 after
    hold: 137 delay cells; setup 0.6 ps at SS, hold 7.8 ps at FF, 19.0 ps at TT, 27.3 ps at SS
    6_4_route: 0 routing violations left

Two SRAM data inputs stayed 1.5 and 2.2 ps short of the stage's 10 ps hold margin, for want of setup
room, and pass at sign-off. The hold stage took 66 minutes, and the cluster's sign-off about 90.

==================================  ============  ===============
figure, cluster                     full-1        cluster-final-6
==================================  ============  ===============
sign-off verdict                    OPEN, 29      OPEN, 27
                                    passed        passed
setup at SS                         +3.6 ps       +3.2 ps
hold at FF, TT, SS                  +2.8, +19.0,  +4.9, +19.0,
                                    +27.3 ps      +30.2 ps
slew over 320 ps, worst pin         0, 265 ps     0
clock slew at TT                    41.5 ps       40.7 ps
port skew, clk_ring in func         9.5 ps        10.7 ps
port skew, clk_core in shift        99.1 ps       90.9 ps
routing, LVS, drc                   PASS          PASS
IR drop, VDD and VSS                0.97%, 1.12%  0.95%, 1.11%
power, bench workload               213.0 mW      213.0 mW
cell area, top                      1,316.5 um2   1,313.9 um2
==================================  ============  ===============

The only open item is the port-buffer 'tool:' row, with the same 10,914 ports as before. Lock,
levels, goals and record passed; the record check read every figure within its bound of
runs/signoff.csv. The tile's sign-off gave SIGNOFF PASS with 27 checks, lock not compared in that
run, and again PASS with the lock compared in the run with ``--record`` below.

The project's checks then stopped at ``check_tile_skew``::

    check_tile_skew: FAIL, build/cdr_tile/6_final.spef is older than build/cdr_tile/6_final.odb

The tile's final stage extracts and then lets the flavour swaps write the database again, so on a
tile built from an empty folder the SPEF is always the older file. The release build had carried
equal dates. The swaps change no wire, and the final stage now dates the SPEF after them (commit
3028ea8). The same pass showed that ``signoff/cdr_cluster_bumps.toml``, a committed file that the
flow writes, got its recorded date back at each outer make and was then written again, which would
have run both sign-offs anew on every ``make signoff``. It is now written only when its content
changes (commit 3862be3). Both commits were applied to the run's clone, the tile's SPEF was dated as
the first does, and the same command then ran the hand-off and the checks without running either
sign-off again.

Checks and verdicts
-------------------

=========================  ===================================================================
check                      result on full-1's databases
=========================  ===================================================================
scan shift                 PASS, tile 8 chains (1,721 flops), cluster 10 chains (28,521 flops)
four-state reset           PASS, RTL and routed netlist of both levels
SLVT share                 PASS, 1.53% tile, 3.63% top
slice sites                PASS, 1,623 registers, none beyond 1 um
channels between tiles     PASS, widest 2.43 um, every cluster database
skew between tiles         PASS, pins 11.9 ps apart at SS, 13.0 ps at FF
tile port buffers          PASS, 10,914 straight ports, every tile pin buffered
func scan exception        PASS, 10 scan inputs
flat timing                FAIL: SS -6.0 ps and FF +2.8 ps with the sign-off's budgets,
                           SS +3.6 ps and FF -6.5 ps with the mean measured again
=========================  ===================================================================

The flat misses are those of run flat-timing-1 on the new databases (the bus into tile 0 at SS,
``dsp_sample`` into tiles 15 and 14 at FF); run tile-trim-1 follows them up. Since the checks fail,
``make signoff`` stops before the verdicts, with exit status 2. The hand-off views of both levels
were built whole.

The figures of runs/signoff.csv come from sign-off runs with ``--record`` on the same databases, the
tile's in the build folder and the cluster's in a folder of its own, after the runs above.
