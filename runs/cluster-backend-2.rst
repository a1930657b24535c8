Cluster with the routed tile's views: placement, clock tree and global route
============================================================================

Commits 5ad1760 to the global-route commit that follows it, ``make cluster_place cluster_cts`` and the
global-route stage at 6 threads, from an empty build folder, with the routed tile's views (SS, TT and
FF, each written in a session of its own). Setup is at SS and hold at FF, with 5% OCV and the
specification's uncertainty, on the flow SDC.

==============================  =========  ==========  ========  ==========
stage                           setup, ps  hold, ps    overflow  runtime, s
==============================  =========  ==========  ========  ==========
placement, ideal clocks         -5.8       not run     -         241
clock tree, before repair       -138.7     -292.7      -         
clock tree, repaired            -23.9      +5.7        -         2,285
global route, before repair     -41.7      -20.9       0         
global route, setup repaired    -17.0      not read    0         
==============================  =========  ==========  ========  ==========

Clock tree
----------

The trunk reached the 16 tile clock pins at 425.3 ps at SS with a spread of 0.2 ps. A chain of 7
buffers at the register tree's tap set the tiles' registers 36.9 ps before the top's mean at SS and
2.2 ps before it at FF, against the settings' targets of 30 and 0 ps. Each SRAM clock pin has a
buffer of its own beside it. Hold repair met hold at FF with 1,268 delay cells, most of them on the
``clk_ring`` paths, which need 300 ps each against the specification's uncertainty::

    top cells (taps excluded)                   9547
    buffers                                     3749
    top cell area, um2                          1260.6
    setup wns at ss, ps                        -23.9
    hold wns at ff, ps                           5.7

Global route
------------

The first global route ordered the nets by slack and ran 12 minutes and 48 seconds of extra
iterations before its overflow cleared, because each iteration updated the timer. In plain order it
took 42 seconds, with no overflow and the layers at most 19% used (M3). Two attempts at this stage
were stopped from outside before they wrote a database, and are not recorded further.

After setup repair at global route, three endpoints still fail, all at tile 0's ``bus_in_data``::

    Startpoint: bus_in_data[25] (input port clocked by clk_core)
    Endpoint: g_lane[0].u_tile (rising edge-triggered flip-flop clocked by clk_core)
                          699.1  699.1   clock network delay (propagated)
                          550.0 1249.1 ^ input external delay
                          398.0 1398.0   clock network delay (propagated)
                         -135.0 1233.0   library setup time
                                -24.2   slack (VIOLATED)

The port budget counts from a register near the top's mean arrival, and the tiles' registers lie
44 ps before that mean at SS after global route (36.9 ps after the tree), while the tile's own
budget for ``bus_in_data`` assumed its registers at the mean. The tap's target offset of -30 ps at
SS was chosen because, balanced at SS, the DSP inputs missed hold by 5.5 ps at FF. Both ends can be
met only with a smaller difference between the corners in the trunk, or a later clock at tile 0
alone, whose DSP inputs have the tile's 20 ps of hold allowance. Neither is made yet.

Checks on the tree database
---------------------------

``signoff run --only structure,crossings`` on a copy of the configuration that names ``4_cts.odb``
found a loop and two drivers on ``ring_req_ready``. The output's port buffer had left the port's old
net, which kept the port's name, on the driver's side, and a written netlist joins such a net with the
port. The detailed-route stage now renames such a net before the final database is written. It also
found 92 crossings without an entry, which are now listed by scheme (synchronizer, reset, qualified),
after which crossings passed 7 of 7 items.

Not reached
-----------

Detailed routing, fill, extraction, the GDS, the cluster's views, the cluster's ``signoff`` run, and
the skew and flat timing checks that need the routed cluster.
