Cluster clock: derate on the non-common clock path, and the offset between corners
==================================================================================

The database of run cluster-final-3 (commit 42a32e5) was read in OpenSTA inside openroad, one
corner a session and one thread, with the sign-off's extraction, the func constraints and their 5%
derates, the tiles by their views and the SRAMs by their typical view, as the sign-off times them.
The sign-off's SS, TT and FF parasitics are one file (the kit has one set of extraction rules), so
every difference between corners below is cell delay. The tile's tree was read from the tile's own
netlist and extraction, and the hold path into ``u_monitor`` once more with the tile's netlist in
all 16 instances (flat, at FF).

Non-common clock path
---------------------

The tap's delay chain hangs on the port net of ``clk_core``, beside the trunk root, so a path between
a tile and the top shares only the port and gets no reconvergence credit. At FF the worst hold path
runs from tile 15 into the monitor capture::

     5.8    5.8 ^ clk_core (in)
    12.6   18.4 ^ clk_trunk_0_15/Y (BUFx12f_ASAP7_75t_L)
    ...
    28.1  195.3 ^ clk_trunk_14_15/Y (BUFx12f_ASAP7_75t_L)
    11.5  206.8 ^ g_lane[15].u_tile/clk_core (cdr_tile)
   186.4  393.2 v g_lane[15].u_tile/mon_out_error[0] (cdr_tile)
    40.9  434.1 v place5579/Y (BUFx2_ASAP7_75t_L)
          435.2   data arrival time

     7.1    7.1 ^ clk_core (in)
    15.7   22.8 ^ clk_core_delay_06424/Y (BUFx4_ASAP7_75t_SL)
    ...
    26.8  286.2 ^ clkbuf_3_5_2_clk_core_registers/Y (BUFx12f_ASAP7_75t_L)
    66.6  352.8 ^ wire6401/Y (BUFx16f_ASAP7_75t_SL)
   100.0  452.8 ^ clkbuf_leaf_15_clk_core_registers/Y (BUFx8_ASAP7_75t_L)
     3.1  455.9 ^ u_monitor.monitor_error[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
     8.0  463.9   clock uncertainty
     0.0  463.9   clock reconvergence pessimism
     6.2  470.1   library hold time
         -34.9   slack (VIOLATED)

The tile's own tree (92 ps at FF, derated early, from its pin to the launching register) lies inside
the view's 186.4 ps arc, which the cluster derates as data. Flat, the same path reads -35.9 ps with
298.8 ps of launch clock and 455.9 ps of capture clock, and again no credit. The share of the derate
was found by setting the clock paths' derates to 1.0 and timing the same path again. The rest of the
path keeps its derates:

======  =====  ===================================================================  =========  ========  ===============  ===============
corner  check  path                                                                 slack, ps  CRPR, ps  clock paths      derate on
                                                                                                         not derated, ps  clock paths, ps
======  =====  ===================================================================  =========  ========  ===============  ===============
FF      hold   tile 15 ``mon_out_error[0]`` to ``u_monitor.monitor_error[0]_reg``   -34.9      0.0       -2.3             32.6
FF      hold   same path, flat                                                      -35.9      0.0       +1.6             37.5
FF      hold   port ``dsp_tap1_sign[13]`` to tile 13 (budget at the top's mean)     +7.7       0.0       +35.2            27.5
FF      hold   ``u_reset_tree.leaf_n[3]_reg`` to tile 3 ``rst_core_n``              +55.9      0.0       +81.8            25.9
FF      hold   ``return_data[6]_reg`` to ``return_data[27]_reg`` (top to top)       -27.6      28.2      -16.6            11.0
TT      hold   tile 15 ``mon_out_valid`` to ``u_monitor.monitor_valid_reg``         -6.6       0.0       +31.2            37.8
TT      hold   ``update_bin[2]_reg`` to ``update_bin[7]_reg`` (top to top)          -17.2      55.4      -12.2            5.0
SS      hold   tile 15 ``mon_out_valid`` to ``u_monitor.monitor_valid_reg``         +29.8      0.0       +76.9            47.1
SS      hold   ``update_bin[2]_reg`` to ``update_bin[7]_reg`` (top to top)          -4.8       71.9      +1.4             6.2
SS      setup  ``ring_index[132]_reg`` (ring stage) to tile 0 ``ring_in_index[4]``  +59.2      0.0       +99.9            40.7
SS      setup  port ``bus_in_data[25]`` to tile 0 (budget at the top's mean)        +44.6      0.0       +85.1            40.5
SS      setup  ``monitor_decision[1]_reg`` to ``reached_q[2]_reg`` (top to top)     +1.9       46.8      +22.2            20.3
======  =====  ===================================================================  =========  ========  ===============  ===============

Every path between a tile and the top loses 26 to 47 ps to the derate, which is the whole of the
monitor's miss at FF and at TT. The worst one is not the tiles' DSP inputs but the monitor
capture, because ``clkbuf_leaf_15`` behind the repair buffer ``wire6401`` clocks ``u_monitor``
134 ps after the top's mean at FF (455.9 against 322.1 ps), while the tiles' registers sit 2.3 ps
before it. The top's 895 registers spread from 281.9 to 427.8 ps at FF, and the two top-to-top
misses come from that spread (116 ps between ``clkbuf_leaf_23`` and the ``wire6401`` branch for
``return_data``, 42 ps between two leaves behind ``wire6401`` for ``update_bin``), with the
derate a small part. Of the 46 hold misses at FF, 7 are tile to top and 39 top to top.

A register that talks to tile 15 and is clocked from tile 15's trunk net shares about 200 ps of
trunk with it, which gives back about 20 ps at FF and 30 ps at SS, and a branch chain fitted to
the tile's registers removes the 134 ps of lateness.

Offset of the tiles from the top's mean between corners
-------------------------------------------------------

The latency of each part, without derates (mean rise arrival at the parts' ends, ps), and the part
of each that is wire, found by timing without parasitics:

==================================  ===================================  =====  =====  =====  ======  ===========
part                                cells                                SS     TT     FF     SS/FF   wire at SS
==================================  ===================================  =====  =====  =====  ======  ===========
trunk, port to the tile pins        8 BUFx12f, L (12_15, 12_13 SL,       303.3  245.0  212.2  1.43    55%
                                    0_3 R), 95 um of M5 and M7 a stage
tile's tree, pin to registers       BUFx12f L, BUFx8 L leaves, ICGx1 L   169.3  127.7  104.7  1.62    19%
tiles' registers                                                         472.6  372.7  316.9  1.49    42%
tap's chain, port to tap            5 BUFx4 SL in adjacent rows          104.8   81.1   67.8  1.55    2%
tap and register tree to the mean   13 levels of BUFx12f L, BUFx8 L      380.5  298.0  251.4  1.51    37%
                                    leaves, BUFx16f SL repair buffers
top's registers (895)                                                    485.3  379.1  319.2  1.52    29%
tiles' registers from the mean                                           -12.7   -6.4   -2.3
==================================  ===================================  =====  =====  =====  ======  ===========

Wire delay is the same at every corner and cell delay is not. One buffer stage of each kind, with
no wire and then with 10 fF of wire load, in ps:

===================  =====  =====  =====  ======  ===================  ======
cell                 SS     TT     FF     SS/FF   SS, FF with 10 fF    SS/FF
===================  =====  =====  =====  ======  ===================  ======
BUFx4 L              24.1   17.8   14.0   1.72    47.5, 24.3           1.96
BUFx4 R              31.5   21.8   16.3   1.94    63.4, 29.3           2.16
BUFx4 SL             20.5   15.8   13.2   1.56    38.3, 21.3           1.80
BUFx12f L            15.6   11.6    9.3   1.67    23.9, 13.3           1.80
BUFx12f SL           13.2   10.2    8.7   1.52    19.6, 11.8           1.66
BUFx8 L              22.6   16.7   13.3   1.70    35.0, 19.0           1.84
===================  =====  =====  =====  ======  ===================  ======

The tiles' registers are reached through the trunk, more than half of it wire, and the tile's
tree, and the top's registers through the chain and the register tree, where wire is a smaller
part. So the top moves further than the tiles between FF and SS, and the tiles fall behind the top's
mean at SS. For the offset to hold at every corner the chain would have to give 92.1, 74.7 and
65.5 ps at SS, TT and FF (the trunk and the tile's tree less the register tree), a ratio of 1.41,
which is the trunk's and not that of buffers in adjacent rows (1.56 for BUFx4 SL, 1.72 for BUFx4
L). A threshold swap only moves along the buffers' own ratio: BUFx4 L to SL gains 3.6 ps at SS
and 0.8 ps at FF unloaded, and 9.2 and 3.0 ps with 10 fF, so a swap that helps setup at SS does
little for hold at FF, which is the 2.5 to 1 trade that the flavour stage met.

The chain should therefore be built as a piece of trunk: the trunk's buffer (BUFx12f L), one tile
pitch of wire on the trunk's rule between stages, and about two and a half such stages for the
figures above. The registers that talk to tiles should leave the tap altogether and hang on their
tile's trunk net through a copy of the tile's tree (its BUFx12f L stages and a BUFx8 L leaf), so that
their clock scales with the tile's registers and shares the trunk with them.

Not checked here
----------------

The setup paths were read at SS only and the flat netlist only at FF. The CRPR credit that a
branch would give is estimated from the trunk's arrival and not timed. The tile views carry their
own derated tables, so the tile tree's part of their arcs was taken from the flat session.

Clock fixes in the tree stage (runs cluster-cts-6, cluster-cts-7, cluster-gr-7)
-------------------------------------------------------------------------------

These changes stand on the branch ``cluster-cts`` of the repository, commits a0db096 to d65d7bf, and
are not in the flow on main, which still builds the final database through the ECO stages. On that
branch the tree stage builds what the ECO built on the routed database, so that the cluster is
routed once. The trunk and ``clk_core`` carry twice the spacing on M4 to M7 from the start
(``clock_trunk.tcl``), and the leaf nets are cut into groups at most 50 um apart along the strip
(``clock_leaves.tcl``), which added 34 leaf buffers. The registers that exchange ring or monitor
data with a tile move off the tap to that tile's trunk net (``clock_branches.tcl``): 47 registers
(the ring stage into tile 0) hang on ``clk_trunk_0_1_out`` and 86 (the monitor capture and the ring
controller's return path) on ``clk_trunk_14_15_out``, each behind a BUFx12f head and BUFx8 leaves.
The fit found no chain buffer needed, with the branch registers 1.0 ps before tile 0's registers
at SS and 14.4 ps after them at FF, and 8.3 and 23.0 ps after tile 15's. The tap's chain is of the
trunk's BUFx12f L with a tile pitch of wire between turns, on the trunk's rule. The routing stage
extracts its database after writing it, and the flavour stage takes that database, so the ECO stage
is off the way to the final database.

Run cluster-cts-6 began the chain a pitch south of the tap. That lengthened the port's net, the
trunk root was clocked 50 ps later at SS, and the tiles' registers lay 68.7 ps after the top's
mean at SS and 43.0 ps at FF, so the run was stopped after the tree report. An earlier start had
stopped at the second chain buffer on its name. In run cluster-cts-7 (commit d417de6, 4 threads,
4,882 s against 1,981 s for cluster-cts-5, most of it in the timing updates of the fits) three
chain buffers gave 115.8 ps at SS and 78.3 ps at FF, a ratio of 1.48 as the trunk's, against targets
of 151.2 and 83.4 ps that the offsets of -5 and +15 ps in the settings ask for::

    balance: 1 delay buffers miss by 127.8 ps
    balance: 2 delay buffers miss by 60.7 ps
    balance: 3 delay buffers miss by 35.4 ps
    balance: 4 delay buffers miss by 45.2 ps

Global route (run cluster-gr-7, 737 s) had no overflow. Figures from the stage reports (flow
constraints, estimated parasitics, SS and FF in one session), beside the same stages before this
change and the ECO's routed result (cluster-final-3: spread and offsets from its final report on
the extraction, setup and hold from its sign-off):

==============================================  =============  =============  ============  ============  ===============
item                                            cluster-cts-5  cluster-cts-7  cluster-gr-5  cluster-gr-7  cluster-final-3
                                                                                                          (ECO, sign-off)
==============================================  =============  =============  ============  ============  ===============
tile pin spread at SS, ps                       0.2            2.6            13.2          4.6           15.3
tile pin spread at FF, ps                       0.2            3.0            13.1          4.7           17.2
tiles' registers from the top's mean at SS, ps  -3.2           +32.9          -13.5         +27.9         -10.4
tiles' registers from the top's mean at FF, ps  +18.9          +23.1          +11.3         +19.6         -2.3
setup at SS, ps                                 +14.2          -6.9           -12.2         -15.0         +1.9
top to tile at SS, ps                           +40.2          +72.5          +25.8         +88.0
tile to top at SS, ps                                          +180.5                       +127.2
hold at FF, ps                                  -7.4           -17.5          -0.9          -52.5         -34.9
==============================================  =============  =============  ============  ============  ===============

The stage reports time SS and FF in one session, where the port budgets' reference register is
the one nearest the mean at both corners. Read one corner a session with the func constraints, as
the sign-off reads them, on the global route's estimate written as SPEF:

=====================================================  ==================  ==================
item at global route (func, one corner a session)      cluster-gr-7        limit
=====================================================  ==================  ==================
setup at SS, ps                                        -3.3                0
hold at FF, TT and SS, ps                              -16.3, -4.7, +4.7   0
register clock pins over 60 ps at TT                   75 of 991           none
worst register clock-pin slew at TT, ps                159.8               60
tile pin spread at SS and FF, ps                       4.6, 4.7            20
=====================================================  ==================  ==================

The setup miss is ``u_hist_error.reached_q[1]_reg`` (top to top). Every hold miss is a tile's
``dsp_tap1_sign`` input, whose nets are kept from repair and whose budget counts from the top's
mean, and the tiles now sit 19.6 ps after it at FF. The interface paths that the branches serve
hold with room at FF, with reconvergence credit where there was none::

    41.6  294.2 ^ clk_trunk_14_15/Y (BUFx12f_ASAP7_75t_L)
    43.8  338.0 ^ clk_branch_15_head/Y (BUFx12f_ASAP7_75t_L)
    95.8  433.8 ^ clk_branch_15_leaf/Y (BUFx8_ASAP7_75t_L)
    43.6  477.4 ^ u_status.lock_vector[3]_reg/CLK (SDFHx1_ASAP7_75t_L)
   -35.5  449.9   clock reconvergence pessimism
    12.1  462.0   library hold time
          94.7   slack (MET)

This is the worst path from tile 15's monitor outputs (+94.7 ps, against -34.9 ps into
``u_monitor`` in cluster-final-3), and the ring's return from tile 15 holds by 82.9 ps with 35.5 ps
of credit. The leaf above is the fault of the branch: ``clk_branch_15_leaf`` drove 75 registers
within 55 um, which the 50 um leaf cut left whole, and the worst of the 75 pins over 60 ps at TT
hangs on it.
A cap of 16 registers a leaf followed (commit 2bf8df2), and the balance targets became -10 and 0 ps
(commit d65d7bf). Neither has been run to the end here: the tree stage and global route with both
were started in the worktree's build folder as runs cluster-cts-8 and cluster-gr-8, and the
figures of cluster-cts-7 and cluster-gr-7 are kept in a folder of their own beside it.

The tile pin spread at global route is on estimated wires, which carry no coupling. The spread that
the ECO fixed came from coupling on the north trunk, seen only in the extraction (72.0 ps before,
15.3 and 17.2 ps after the ECO), so the 4.6 and 4.7 ps here do not show whether twice the spacing
from the start is enough. The ECO also set three trunk buffers' flavours on that extraction, and
the flavour stage still does so after routing. Detailed routing, extraction and sign-off were not
run, the port registers of scan chain 8 were not rebalanced in the tree stage, and the top's
register tree still spreads from 331.9 to 517.4 ps at FF, which the top-to-top hold misses of
cluster-final-3 came from.
