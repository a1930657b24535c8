Run full-1: make signoff from an empty build folder
===================================================

Run full-1 is ``make -j 2 signoff`` on a clean clone of commit 8fd9e81 with an empty build folder,
the first run of the whole chain as one command: the tile's flow, its sign-off, the cluster's flow
beside it, the cluster's sign-off, the hand-off views, the project's checks and the verdicts. It
started at 17:24. The cluster's flow ended at 22:34, and the run was stopped in the cluster's views and sign-off when the session ended. The same command
takes it up again in a later session: ``flow/source_dates.py`` gives every unchanged file its recorded
date, so make keeps each stage whose inputs' content is unchanged.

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

Not done
--------

The cluster's sign-off, the hand-off views, the project's checks and the verdicts did not run in this
session. The run is to be taken up again with the same command, after the ECO stages gain a slew
repair for the two misses above, which will redo the cluster from the ECO stage on.
