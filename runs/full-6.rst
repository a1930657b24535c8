Run full-6: one make signoff from an empty build folder, checks included
=========================================================================

Run full-6 is one ``make -j 2 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of main at commit
f916665, with an empty build folder and the locked limits beside the clone, so that the lock was
compared. It started at 05:02 and built both levels, the cluster's routed-database stages
included, both sign-offs, the hand-off and the project's checks, with no file changed and no
stage taken over from another folder. Its flow and sign-off inputs differ from run full-5's only
in the tree stage's two options, which are off (runs/cluster-clock-2.rst), and in the interface
report's new section, which no stage reads; its check inputs differ in the scan check's build
script, which runs a hierarchical Verilator build once more after a
crash on a precompiled header (commit cef7456).

Trial 5 of runs/cluster-clock-3.rst ran beside it from 05:15 to 08:03 in another folder at
``nice -n 10``, and a CI trial from 08:12 to 08:24, so the cluster's stage times below are longer
than full-5's.

Tile
----

SIGNOFF PASS, 27 checks passed, lock compared, at 06:33. The sign-off's figures are full-5's but
for the RTL simulation's time: setup +25.9 ps at SS, hold +9.0 ps at FF, 2,373.3 um2 of cells,
58.54% utilization, 11.15 mW, IR drop 0.55%. Stage times: synthesis to placement 3.4 minutes,
tree 1.1, detailed route 38.7 (6 threads), fill and flavours 2.2, final stage with the trim 30.2
(4 threads), sign-off at -j 8. The views that the cluster's flow reads were ready at 05:49, 47
minutes after the start.

Cluster flow
------------

The cluster's flow started at 05:49 on the tile's views from before its trim. Its stage reports
equal full-5's: the tree stage's summary and balance reports, the global-route summary after
repair, the hold stage's summary and the final report's summary, setup and hold paths are the
same files, and ``6_final.spef`` differs only in its date line.

==================================  ==============  ==============
stage                               minutes         figures
==================================  ==============  ==============
synthesis to placement              14              
tree (6 threads)                    42.8            setup -22.3 ps, hold +0.9 ps
global route (6 threads)            10.9            setup -3.2 ps, hold -25.8 ps,
                                                    0 overflow
detailed route and extraction       39.1            0 violations
(14 threads)
flavours (6 threads)                25.2            setup +5.9 ps, hold -12.3 ps
hold (14 threads)                   38.8            79 delay cells, 169 nets
                                                    routed again, 0 violations
final report, GDS and views         about 3         setup +5.9 ps at SS, hold
                                                    +8.5 ps at FF, +28.8 ps at SS
==================================  ==============  ==============

The flow ended at 08:42, 3 hours 40 minutes after the start.

Sign-off
--------

The cluster's sign-off (signoff 1.6d, -j 14, 08:43 to 09:45) gave SIGNOFF OPEN with 28 checks
passed and the lock compared. Only the port-buffer item of the electrical check is open: it was
tried again and still counts the 10,914 ports wired straight to tile pins as unbuffered, as in
full-1, full-2, full-4 and full-5, so the 'tool:' row stays and
``scripts/check_tile_port_buffers.py`` passes in its place. Every figure of both reports equals
full-5's but the RTL simulation's time:

==================================  ==================
figure, cluster sign-off            full-6
==================================  ==================
setup at SS                         +5.9 ps
hold at FF, TT, SS                  +8.5, +19.1, +28.8 ps
slew, worst pin                     284 ps
capacitance, worst pin              12.0 fF
register clock-pin slew at TT       42.3 ps
port skew, clk_ring in func         13.7 ps
port skew, clk_core in shift        77.8 ps
routing, LVS, drc                   PASS
IR drop, VDD and VSS                0.95%, 1.10%
power, bench workload               214.1 mW
cell area, top                      1,296.9 um2
==================================  ==================

Both sign-offs wrote runs/signoff.csv, and it came out byte for byte the file that full-4 and
full-5 wrote, so it is committed unchanged.

Hand-off and checks
-------------------

``make handoff`` collected both levels (25 lines of manifest). The project's checks then ran four
at a time (``make -k -j 4 checks``, 09:47 to 10:02), and every one passed inside the run, the
cluster's scan shift included: its hierarchical Verilator build did not crash this time, so the
build script's second attempt (commit cef7456) was not used. ``make signoff`` then ended with
rc=2 at its last step, ``signoff_verdicts``, which fails the target while a level is not
SIGNOFF PASS ("cdr_cluster is not signed off"); no other target failed.

==================================  ==============================================================
check                               full-6
==================================  ==============================================================
scan shift                          cluster 10 chains, 28,521 flops; tile 8 chains, 1,721 flops
four-state reset                    RTL of both levels, routed tile and routed cluster
SLVT share                          3.32% top, 1.51% tile
slice sites                         1,623 registers, none beyond 1.0 um
channels                            every cluster database, within 10 um
skew between tiles                  pins 10.9 ps apart at SS, 12.2 ps at FF, no tile beyond 20 ps
tile port buffers                   10,914 straight ports, no tile pin without its buffer
func-mode scan exception            10 scan inputs reach 10 flops with SI unselected
flat timing, sign-off budgets       setup +2.2 ps at SS, hold +5.0 ps at FF
flat timing, mean measured again    setup +5.9 ps at SS, hold +1.9 ps at FF
==================================  ==============================================================

Each figure equals full-5's.

Time
----

From the start to the end of the checks, 5 hours (05:02 to 10:02), with trial 5 and a CI trial
beside it; the cluster's flow ended 3 hours 40 minutes in and its sign-off took 62 minutes.

Not done
--------

The cluster stays SIGNOFF OPEN on the port-buffer item, a fault of the check. The tree-stage
options are off in this run's flow; trial 5 took them through the routed database and they stay
off (runs/cluster-clock-3.rst).
