Cluster with the routed tile's views: placement, clock tree and global route
============================================================================

Commit 5ad1760 for placement and the tree, and the global-route script of the commits that follow it, ``make cluster_place cluster_cts`` and the
global-route stage at 6 threads, from an empty build folder, with the routed tile's views (SS, TT and
FF, each written in a session of its own). Setup is at SS and hold at FF, with 5% OCV and the
specification's uncertainty, on the flow SDC.

================================  =========  ==========  ========  ==========
stage                             setup, ps  hold, ps    overflow  runtime, s
================================  =========  ==========  ========  ==========
placement, ideal clocks           -5.8       not run     -         241
clock tree, before repair         -138.7     -292.7      -         
clock tree, repaired              -23.9      +5.7        -         2,285
global route, before repair       -41.7      -20.9       0         
global route, setup repaired      -17.0      not read    0         
global route, repaired, rerouted  -44.5      -2.6        0         4,006
================================  =========  ==========  ========  ==========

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

The stage took 67 minutes, about 45 of them in hold repair inside the incremental router, where
each inserted delay cell rerouted its nets. After repair and rerouting, setup at SS was -44.5 ps
(TNS -309.3 ps) and hold at FF -2.6 ps. By class::

    paths             WNS, ps      TNS, ps    failing
    top to top          -12.0       -108.1         39
    top to tile         -44.5       -135.0          4
    tile to top         > 200          0.0          0
    tile to tile        > 200          0.0          0
    test controls       -19.2        -66.2          5

The test-control rows are ``scan_en`` paths at the flow's 1 ns clock, which no sign-off mode times,
since both modes hold ``scan_en`` by case analysis. The worst endpoints are tile 0's
``bus_in_data`` pins, as already after setup repair, when three endpoints were left::

    Startpoint: bus_in_data[25] (input port clocked by clk_core)
    Endpoint: g_lane[0].u_tile (rising edge-triggered flip-flop clocked by clk_core)
                          699.1  699.1   clock network delay (propagated)
                          550.0 1249.1 ^ input external delay
                          398.0 1398.0   clock network delay (propagated)
                         -135.0 1233.0   library setup time
                                -24.2   slack (VIOLATED)

The port budget counts from a register near the top's mean arrival, and the tiles' registers lie
47 ps before that mean at SS after global route (36.9 ps after the tree), while the tile's own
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

Probe runs on stand-in views
----------------------------

The same stages ran beside these on stand-in tile views from the tile's clock-tree database, in a
folder of their own. They found three things that this run's scripts do not yet carry. Hold repair
put 528 delay cells on the west-port nets, which have no row between port and tile pin, so the cells
stood in the strip and their wires crossed the tiles (2,368 gcells over capacity at global route);
with the routed tile's views this run put none there. Repairing the ``scan_en`` tree at global route
at 1 ns (-81 ps) stopped the router (GRT-0228). The register tree spread the top's registers over
161 ps at SS, and tree options moved that by no more than 20 ps. The detailed route of the probe
took over 40 minutes for its first iteration and was stopped in its second (4,412 markers after the
first, 2,039 after the second). The router reported every SRAM signal pin off the M4 track grid
(DRT-0418 and DRT-0419): the pins lie 12 nm above the SRAM's origin modulo 48 nm, and at the stack
pitch of 42.12 um each SRAM sits 18 nm further off. SRAM origins that lie on both the row and the
track grid repeat every 2.16 um, so a stack pitch of 43.2 um would put all 450 pins on tracks. That
floorplan change is not made yet.

Not reached
-----------

Detailed routing was started on this database and had not ended when the session's work landed.
Fill, extraction, the GDS, the cluster's views, the cluster's ``signoff`` run, and the skew and flat
timing checks that need the routed cluster were not reached.
