Run full-2: the trimmed tile in the flow and both sign-offs again
=================================================================

Run full-2 is ``make -j 2 signoff`` in the build folder of run full-1, after the delay-cell trim of
run tile-trim-1 became the last step of the tile's final stage (commit 5f301c3). Content-based
staleness redid only the tile's final stage and everything after it. The cluster's database is
full-1's, since its flow stages now read views of the tile written before the trim, and those came
out byte-identical to full-1's. The tile is signed off, the cluster's sign-off is open on the
port-buffer 'tool:' row alone, and every project check passes, flat timing included.

Tile
----

The final stage now runs the fill and extraction (``6_1_fill``), the threshold swaps
(``6_2_flavour``) and the trim (``6_final``) in one chain. On full-1's routed tile it took 30
minutes, 27 of them in the trim at its pinned 4 threads (detailed routing 21 minutes). The trim
made the same choices as run tile-trim-1's third version, and its netlist equals that version's::

    port hold round 0: 256 inputs short of 24 ps at ff
    port hold: 256 delay cells
    surplus delay cells: 1384 in the tile, 46 taken out (3.4 um2)
    6_3_trim: router markers 0

``make LEVEL=cdr_tile flow_views`` wrote the views of ``6_2_flavour`` for the cluster's flow, and
each of the abstract, the SS view and the FF view was left in place as unchanged. In the first pass
the tile's sign-off gave SIGNOFF PASS with 28 checks: setup +25.9 ps at SS, hold +9.0 ps at FF,
58.5% utilization, cell area 2,373.3 um2, 11.15 mW and IR drop 0.55%, the figures of tile-trim-1.

Cluster
-------

The first pass ran the cluster's sign-off beside the tile's, as ``make -j 2`` allowed once the
cluster's flow had nothing left to build. Its levels check then found no run of the tile on the new
GDS, and its power left the tiles out (35.8 mW against 213.0 mW recorded), so the verdict was
SIGNOFF FAIL on levels and record. Every other check passed. The cluster's sign-off now waits for
the tile's and is run again on a new tile report (commit 592b76c). The second pass ran at that
commit with ``SIGNOFF_FLAGS=--record``, which renews runs/signoff.csv from the same runs. Between
the passes the cluster bench gained run ``test=timed`` (db7637e), so both levels' function checks
ran on the new bench in the second pass.

==================================  ================  =================
figure, cluster                     full-2, second    full-1
                                    pass
==================================  ================  =================
sign-off verdict                    OPEN, 28 passed   OPEN, 29 passed
                                    (record written)
setup at SS                         +3.6 ps           +3.6 ps
hold at FF, TT, SS                  +2.8, +19.0,      +2.8, +19.0,
                                    +27.3 ps          +27.3 ps
slew over 320 ps, worst pin         0, 265 ps         0, 265 ps
clock slew at TT                    41.5 ps           41.5 ps
port skew, clk_ring in func         9.5 ps            9.5 ps
port skew, clk_core in shift        99.1 ps           99.1 ps
routing, LVS, drc                   PASS              PASS
IR drop, VDD and VSS                0.97%, 1.12%      0.97%, 1.12%
power, bench workload               214.1 mW          213.0 mW
levels                              PASS              PASS
==================================  ================  =================

The cluster's own figures are full-1's, since the database is the same and the tile's abstract did
not change. Power rose by the 16 tiles' 0.08 mW each. The tile's second pass gave SIGNOFF PASS with
27 checks (the record check does not apply to the run that writes the record), at the figures of the
first.

The port-buffer item was tried again with signoff 1.6d, alone (``--only electrical``) and in both
passes. It still counts the same 10,914 cluster ports wired straight to a tile pin, so the 'tool:'
row stays, and scripts/check_tile_port_buffers.py stands in for it.

Checks
------

The checks ran after each pass, on its sign-off products, and gave the same figures both times (the
databases of both passes are the same). ``make signoff`` then ends with status 2 at the verdicts,
since the cluster is not signed off.

=========================  ===================================================================
check                      result
=========================  ===================================================================
scan shift                 PASS, tile 8 chains, cluster 10 chains
four-state reset           PASS, RTL and routed netlist of both levels
SLVT share                 PASS, 1.51% tile, 3.63% top
slice sites                PASS, 1,623 registers, none beyond 1 um
channels between tiles     PASS, every cluster database
skew between tiles         PASS, pins 11.9 ps apart at SS, 13.0 ps at FF
tile port buffers          PASS, 10,914 straight ports, every tile pin buffered
func scan exception        PASS, 10 scan inputs
flat timing                PASS, SS +3.6 ps and FF +2.8 ps with the sign-off's budgets,
                           SS +3.6 ps and FF +0.9 ps with the mean measured again
=========================  ===================================================================

Flat timing reads what run tile-trim-1 read with the trimmed tile beside full-1's cluster. The
worst hold at FF with the mean measured again is the bus into tile 0 (``bus_in_data[214]``, +0.9 ps),
as in tile-trim-1. The worst ``dsp_sample`` path, which missed by 6.5 ps in full-1, now keeps
+2.4 ps (``dsp_sample[7724]`` into tile 15).

Tree stage repeated
-------------------

Run cts-repeat-1 ran the cluster's tree stage (``flow/cluster/cts.tcl``) again on full-1's placement
at 6 threads, into a folder of its own, beside the first pass. The tree before repair
(``4_1_tree``) equals full-1's as DEF. After repair, six register-tree clock buffers stand on the
same sites with the other mirror orientation, and nothing else differs. The stage report read setup
-9.2 ps at SS, which is cluster-final-6's figure, against full-1's -9.5 ps.

``optimize_mirroring`` run alone on full-1's tree-stage database in a fresh session gave the same
DEF in five runs, at 1, 2 and 6 threads, so the choice follows the state of the session that ran the
repair rather than the thread count. ``scripts/flip_hpwl.tcl`` shows that the six buffers share nets
with one another, and that a flip moves a net's half-perimeter by up to 1.3 um::

    clkbuf_1_0_3_clk_core_registers R0 A and Y nets, um: 46.194 46.194, mirrored MY: 46.286 47.458
    clkbuf_3_0_3_clk_core_registers MY A and Y nets, um: 46.486 13.562, mirrored R0: 46.578 13.562

The greedy pass therefore depends on the order in which it takes the cells. Holding the clock
tree's cells in place during ``optimize_mirroring`` would remove the difference, and is left for
the cluster's next run from its tree stage.

Not done
--------

The cluster's database was not built again from its scan stage on the new flow; a build from an
empty folder runs the cluster's flow on the pre-trim views, as here, but has not been run at this
commit. The trim still routes the whole tile again, and the margin at FF with the mean measured
again stays thin (+0.9 ps).
