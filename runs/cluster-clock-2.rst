Cluster clock trials: monitor capture on tile 15's branch, and the tap chain's scaling
======================================================================================

These trials take up two findings of the closure work: the top's registers that talk to a tile
share only the ``clk_core`` port with it, and the tiles' offset from the top's mean does not track
between SS and FF. Each trial ran the cluster's tree stage and global route on run full-4's placement
(``3_place.odb``; run full-5 rebuilt the same tree-stage and global-route reports), on full-4's
tile views, at 6 threads, in a build folder of its own (trials 2 to 4 at ``nice -n 10`` beside
run full-5). The options they use are in
``flow/cluster/cts.tcl`` and are off in the flow (below). Figures come from the stage reports (SS and
FF in one session, flow constraints, placement or global-route estimates) and from
``make cluster_interface_report``, whose new last section gives each part of the clock paths at SS
and FF.

Why the offset moves between corners
------------------------------------

``make cluster_interface_report INTERFACE_DB=4_1_tree.odb`` on run full-4's tree stage (before
repair), midway between early and late arrival::

    part                                        SS, ps    FF, ps   SS/FF
    trunk, port to tile pins                     419.9     287.2   1.462
    tile tree, from the view                     164.1     101.8   1.612
    tile registers                               584.0     389.0   1.501
    tap chain, port to tap input                 143.9      82.6   1.743
    tap and register tree                        463.4     304.7   1.521
    top registers' mean                          607.3     387.2   1.568
    tile registers from the top's mean           -23.3       1.8       -
    tap chain cells, port to tap: BUFx4_ASAP7_75t_L (5 in all)

The tile's path (trunk and tile tree) scales by 1.501 from FF to SS and the top's path (chain, tap
and register tree) by 1.568. The tap's chain, 144 ps at SS, scales by 1.743, the steepest part of
either path: it is five BUFx4 cells in adjacent rows, nearly all cell delay. The trunk, with 95 um
of wire behind each of its buffers, scales by 1.462. So for every picosecond that the chain moves
the top's mean at SS, it moves it only 0.57 ps at FF, and a target at SS (the bus inputs' setup)
and one at FF (the DSP inputs' hold) cannot both be met by the chain's length. For the offsets at
SS and FF to be equal on this placement, the chain would need 120.6 ps at SS and 84.3 ps at FF, a
ratio of 1.43, close to the trunk's.

Trial 1: monitor capture on tile 15's branch
--------------------------------------------

Setting ``branch_registers {15 u_monitor.monitor_*}``: the 19 capture registers of
``u_monitor`` leave the tap for a branch buffer (``clk_branch_15``, a trunk buffer) on the trunk
net that feeds tile 15's pin (``clk_trunk_14_15_out``), the register tree builder gives the branch
its own tree, and after the tap's chain a delay chain on the branch brings the registers to tile
15's registers (pin arrival plus the view's insertion delay)::

    branch of lane 15: 19 registers matching u_monitor.monitor_* on clk_branch_15_net from clk_trunk_14_15_out at (48.1, 1376.8)
    branch of lane 15 at ss: 2 delay buffers, registers 571.8 ps for the tile's 584.1 ps
    branch of lane 15 at ff: 2 delay buffers, registers 379.7 ps for the tile's 388.5 ps

The paths from tile 15 into the monitor now share the trunk down to ``clk_trunk_14_15``, whose
derate comes back as reconvergence credit, and the capture clock no longer runs 94 ps after the
tile's registers at FF.

==============================================  ============  ============
figure                                          full-4        trial 1
==============================================  ============  ============
tree stage before repair, hold at FF, tile 15   -17.5         above +48.2
into ``u_monitor`` (worst), ps                                (not among
                                                              the worst 3)
tree stage, setup at SS after repair, ps        -22.3         +3.8
tree stage, setup TNS at SS, ps                 -29.5         0.0
tree stage, hold at FF after repair, ps         +0.9          +0.8
tile pin spread at SS, tree stage, ps           0.2           2.9
global route after repair, setup at SS, ps      -3.2          -8.1
global route after repair, hold at FF, ps       -25.8         -23.7
global route after repair, hold TNS at FF, ps   -124,973      -101,339
global route, overflow                          0             0
buffers at global route                         3,926         3,883
top cell area at global route, um2              1,291.0       1,286.0
==============================================  ============  ============

The setup miss at global route is in both runs the ``clk_ring`` to ``clk_core`` request
synchroniser (``u_ring_ctrl.u_request_sync.stage1_reg``), which the branch does not touch; the
hold misses at global route are in both the ports wired straight to tile pins, kept from repair.
The branch loads tile 14's and 15's trunk net, which spreads the tile pins by 2.7 ps more. The
monitor's hold margin moves onto the scan shift paths out of the capture registers: before repair
``u_monitor`` into the next flop of its chain (``clear_bin[5]_reg/SI`` in error engine 2) read
-97.5 ps at FF, against -8.3 ps with the capture on the tap, since those flops sit on the register
tree. Hold repair takes these shift paths on, and the cluster still ends with 43 fewer buffers.

Trial 2: trunk buffers a short way apart
----------------------------------------

With the branch of trial 1, the tap's chain was built of trunk buffers (BUFx12f) 23.76 um apart
along the tap's column, each adding one such segment::

    balance at ss: 3 delay buffers, 119.8 ps for 125.9 ps
    balance at ff: 3 delay buffers, 69.1 ps for 70.8 ps

A ratio of 1.734, as the BUFx4 chain's: the cell's size is not the cause, the wire behind each
buffer is. The trial was stopped after the chain was sized.

Trial 3: trunk buffers with a trunk stage's wire
------------------------------------------------

The chain was then built out and back: the first trunk buffer beside the tap, each next one
47.52 um (half the tile pitch) further north along the tap's column, and the last driving the tap
from the far end, so that each buffer adds itself and 95 um of wire, about a trunk stage::

    balance at ss: 4 delay buffers, 147.0 ps for 125.9 ps
    balance at ff: 4 delay buffers, 102.8 ps for 70.8 ps

A ratio of 1.43, the trunk's. The length was chosen wrongly: the step is foretold from the first
two buffers, and on this chain it grows with each buffer, since the wire back to the tap grows.
The trial was stopped.

Trial 4: the same chain, lengthened one timed buffer at a time
--------------------------------------------------------------

``BRANCH_REGISTERS='15 u_monitor.monitor_*' TAP_CHAIN_SEGMENT=47.52``: the chain of trial 3,
lengthened one buffer at a time, each timed, while the next step (foretold from the last one)
comes closer to both corners' targets::

    balance at ss: 3 delay buffers, 101.2 ps for 125.9 ps
    balance at ff: 3 delay buffers, 67.8 ps for 70.8 ps

Global route, then ``make cluster_interface_report`` on it::

    part                                        SS, ps    FF, ps   SS/FF
    trunk, port to tile pins                     434.2     298.6   1.454
    tile tree, from the view                     164.1     101.8   1.612
    tile registers                               598.3     400.4   1.494
    tap chain, port to tap input                 122.5      80.5   1.522
    tap and register tree                        476.2     313.7   1.518
    top registers' mean                          598.7     394.2   1.519
    tile registers from the top's mean            -0.4       6.2       -

The top's path now scales by 1.519 against the tile's 1.494 (1.568 against 1.491 in full-4 at
global route), and the tiles' offset is -0.4 ps at SS and +6.2 ps at FF, where full-4's was -28.2
and +0.2 ps.

==============================================  ============  ============  ============
figure                                          full-4        trial 1       trial 4
==============================================  ============  ============  ============
tree stage, setup at SS after repair, ps        -22.3         +3.8          +3.1
tree stage, hold at FF after repair, ps         +0.9          +0.8          -3.2 (TNS
                                                                            -42.5)
tree stage, tiles from the top's mean, SS/FF    -23.6/+1.7    -19.6/+4.9    +3.2/+8.0
global route after repair, setup at SS, ps      -3.2          -8.1          -7.3
global route after repair, hold at FF, ps       -25.8         -23.7         +8.0 (TNS 0)
global route, tiles from the top's mean, SS/FF  -27.2/+1.0    -23.3/+4.1    -0.1/+6.5
global route, tile pin spread at SS/FF, ps      2.9/2.5       4.8/3.8       4.9/3.8
global route, overflow                          0             0             0
buffers at global route                         3,926         3,883         3,882
top cell area at global route, um2              1,291.0       1,286.0       1,286.6
interface at global route: ``bus_in_data[69]``  +44.3         +44.5         +21.2
into tile 0, setup at SS, ps
interface at global route: worst port into a    -23.2         -23.9         +7.5
tile, hold at FF, ps                            (tile 0)      (tile 14)     (tile 14)
interface at global route: worst tile output,   +13.5         +47.8         +47.9
hold at FF, ps                                  (monitor)     (tiles 7, 8)  (tiles 7, 8)
==============================================  ============  ============  ============

With the chain tracking the tiles, the ports wired straight to tile pins, whose nets are kept from
repair, pass hold at FF at global route (+7.5 ps) for the first time, and every hold miss at global
route is gone. The bus inputs into tile 0 keep +21.2 ps of setup at SS, 23 ps less than before.
The path shows why: the input budget launches at the reference register, the top register nearest
the mean at every corner as the SDC's procedure chooses it, and that is now
``u_reset_tree.leaf_n[5]_reg``, clocked at 659.9 ps (late, derated) behind a repair buffer, where
full-4's was ``u_hist_error.response_data[24]_reg`` at 631.6 ps; tile 0's pin is clocked 5 ps
later than in full-4. The tiles' own offset does not enter this path. The setup misses at
global route (-7.3 ps) are top to top: an SRAM's path to itself and ``u_hist_error.reached_q``,
whose registers moved against the SRAMs when the top's mean moved 21 ps earlier at SS.

What stands
-----------

Both options are committed in ``flow/cluster/cts.tcl`` and are off in the flow:
``branch_registers`` and ``tap_chain_segment`` in ``flow/settings/cdr_cluster.tcl`` take the
environment variables ``BRANCH_REGISTERS`` and ``TAP_CHAIN_SEGMENT``, which are unset in every
make target, so run full-5's flow is the flow. With both off, the tree stage of the committed file
ran once more on the same placement at 6 threads (commit of this record), and its ``4_cts.odb``
wrote DEF byte for byte equal to run full-5's (SHA-256 dfd35460...), with equal tree-stage
reports. Turning them on needs a run through detailed
route, the flavour and hold stages and both sign-offs, and the balance targets (-20 and +7 ps,
chosen against the BUFx4 chain) to be set again from it; that run has not been made. The hold cost
of the branch moves onto the shift paths out of the capture registers (trial 1), and the two SRAM
and histogram setup misses at global route of trial 4 are not yet repaired.
