Run full-3: make signoff from an empty build folder, first part
================================================================

Run full-3 is ``make -j 2 signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 7441992 with
an empty build folder, on a machine whose earlier build folders were gone. It started at 14:11.
Before any cluster stage began, the clone was moved to commit bfdc538, which changes only the
cluster's tree stage (``flow/cluster/cts.tcl``), so the tile ran at 7441992 and the cluster at
bfdc538. At 16:48 the tile was signed off and the cluster's flow had reached its ECO stage. The run
goes on in the same folder with the same command, and make keeps each stage whose inputs' content
is unchanged.

Tile
----

The tile's flow took 70 minutes: detailed routing 39.2 minutes at 6 threads and the final stage
23.9 minutes, most of it in the trim at its pinned 4 threads. The trim made the same choices as in
run full-2::

    port hold round 0: 256 inputs short of 24 ps at ff
    port hold: 256 delay cells
    surplus delay cells: 1384 in the tile, 46 taken out (3.4 um2)
    6_3_trim: router markers 0

The tile's sign-off gave SIGNOFF PASS with 26 checks passed. Every figure equals full-2's:

==================================  ============  ============
figure, tile sign-off               full-3        full-2
==================================  ============  ============
setup at SS                         +25.9 ps      +25.9 ps
hold at FF                          +9.0 ps       +9.0 ps
utilization with taps               58.54%        58.54%
cell area                           2,373.3 um2   2,373.3 um2
power, bench workload               11.15 mW      11.15 mW
IR drop                             0.55%         0.55%
==================================  ============  ============

The lock comparison was not applicable in the build clone, since no locked limits lie beside it
("nothing was compared"), so the count is one lower than full-2's. CI compares the lock on its own
checkout.

Cluster tree stage
------------------

The tree stage now holds the clock tree's buffers and inverters in place (LOCKED) during
``optimize_mirroring`` and checks their orientation after it (commits 7441992 and bfdc538). On the
tile's tree database of this run, with every tree cell first mirrored by hand, ``optimize_mirroring``
turned 44 of 138 tree cells back when they were free and none when they were locked, so the pass
honours the lock. In the cluster's stage::

    mirroring: 227 clock-tree cells held in place, 0 turned back

The stage took 31.3 minutes at 6 threads. Its report and the global route's, against the same
stages of cts-repeat-1 on full-1's placement:

===================================  ============  ============
figure, cluster flow reports         full-3        cts-repeat-1
                                     (cts-full-3,
                                     gr-full-3)
===================================  ============  ============
setup at SS after the tree           -10.2 ps      -9.2 ps
hold at FF after the tree            -14.6 ps      -15.5 ps
setup at SS after global route       -8.5 ps
hold at FF after global route        -30.0 ps
global route overflow                0
detailed route                       0 violations
===================================  ============  ============

The hold figures are before the ECO and hold stages, which repair them on the extraction. Detailed
routing took 26.6 minutes at 14 threads and left no violation.

Not done
--------

The cluster's ECO, flavour and hold stages, its sign-off, the hand-off views and the project's checks
had not run when this record was written. Whether the tree stage now repeats exactly has not been
tried: it needs the stage run twice on one placement. The figures of the README still come from
run full-2.
