Cluster from a new floorplan: SRAM stack on the track grid, host ports spread, tiles clocked later
==================================================================================================

``make cluster_groute`` at 6 threads from the scan database, commits d337557 to 4678f76, with the
routed tile's views (run tile-final-1). Setup is at SS and hold at FF, with 5% OCV and the
specification's uncertainty, on the flow SDC. Figures are read from the stage reports under
``build/cdr_cluster/reports``.

Floorplan and placement (run cluster-place-5)
---------------------------------------------

The SRAM stack stands on a 2.16 um grid at a pitch of 43.2 um, and the floorplan stage reported all
444 SRAM signal pins on their M4 tracks. The host group of 89 east ports lies on every eighth M4
track below the stack, from 1,230.5 to 1,264.3 um, outside the lowest SRAM's halo. Placement with
ideal clocks: -24.4 ps (TNS -90.1 ps, 6 endpoints), all from ``u_monitor`` registers to the address
pins of the lowest SRAM; every other class of path had 128.9 ps or more. The runs of the two
sessions before read -5.8 ps (cluster-place-4) here; the spread host group moved the ring
controller's cells down the strip.

Clock tree, first attempt (run cluster-cts-4, failed)
-----------------------------------------------------

Balance targets of +10 ps at SS and +30 ps at FF (tiles' registers after the top's mean) gave five
delay buffers in the tap, and +21.0 and +33.0 ps after repair. Hold repair then inserted 5,167 delay
cells. Traced from each delay cell to the pin that it feeds, 4,611 chains ended at tiles'
``dsp_sample`` pins, 752 at ``dsp_decision`` and 185 at ``bus_in_data``: nets from a port straight
to a tile pin, which fell under the repair's 10 ps hold margin once the tiles were clocked later.
No row lies between those ports and their tile pins, so the cells stood at the strip's west edge
(x = 40 to 45 um) and their nets crossed the tiles twice; one of them put 167 ps into
``bus_in_data[1]``, whose setup fell to -41.4 ps. Global route ran past 20 extra iterations against
overflow and was stopped.

Changes: the 10,914 nets from a port straight to a tile pin are kept from repair (``set_dont_touch``
in the tree stage), and the targets became -5 and +15 ps, between the five- and seven-buffer chains.

Clock tree (run cluster-cts-5)
------------------------------

Six delay buffers set the tiles' registers 4.9 ps before the top's mean at SS and 17.6 ps after it at
FF; after repair, -3.2 and +18.9 ps. The trunk reached the 16 tile pins with 0.2 ps of spread at
both corners. ``check_tile_skew`` on the tree database: PASS, every tile's port registers within
0.3 ps of the mean of all tiles (limit 20 ps). After repair (1,169 delay cells; 1,980 s)::

    top cells (taps excluded)                   9614
    buffers                                     3819
    top cell area, um2                          1278.5
    setup wns at ss, ps                           14.2    (top to tile +40.2)
    hold wns at ff, ps                            -7.4    (dsp_tap1_sign of every tile)
    SLVT share of top cells                      3.1%

The hold misses are the DSP inputs kept from repair: at FF the tiles' registers lie 18.9 ps after
the top's mean, which the tile's -20 ps port budget nearly covers.

Global route (run cluster-gr-5)
-------------------------------

Before repair, with the router's parasitics: setup -8.8 ps (three top-to-top endpoints), top to tile
+26.6 ps, hold -3.3 ps at ``u_monitor`` registers; the tiles' registers moved to -12.5 ps at SS and
+12.4 ps at FF, and the tile pins spread by 14.4 ps at SS.

Repairs ran outside the incremental router this time, with the legalisation alone inside it; the
stage still legalised and rerouted after each hold iteration, and took 2,043 s in all (against
4,006 s in run cluster-gr-3). After setup repair (2 buffers), hold repair (22 delay cells) and
rerouting, with no overflow::

    setup wns at ss, ps                          -12.2    (3 top-to-top endpoints, TNS -13.3)
    top to tile, ps                              +25.8
    hold wns at ff, ps                            -0.9    (TNS -1.4)
    tiles' registers from the top's mean         -13.5 ps at SS, +11.3 ps at FF

``check_antennas`` found no violation; the kit's technology LEF carries no antenna rules, so it had
nothing to weigh.

Sign-off of a probe (run cluster-probe-1)
-----------------------------------------

Before this run reached routing, the probe of run cluster-route-1 (two iterations, 3,199 markers)
was filled, extracted, streamed and given views by ``make cluster_final cluster_gds
cluster_top_views`` in a folder of its own, and ``signoff run`` read it through a copy of the
configuration that named its database and GDS (about 41 minutes at 6 jobs, drc and mutants
the last to end). It found, besides the markers at the host ports' corner that routing and drc reported:

- lvs and drc: all 16 tiles missing from the GDS. The stream script moved the tile instances onto
  the tile's layout through copies of the instance arrays, and deleting the placeholder cell took
  the instances with it. Fixed in commit 38e66b3; the stream now fails unless each block is placed
  as often as in the DEF, which a copy of the script with the old move failed.
- fill: the L fillers alone stopped ``filler_placement`` (DPL-0050, no fillers for RVTN); every
  flavour's fillers are offered now, as in the tile's flow.
- electrical, slew: 472 ps at the input of the lowest SRAM's clock leaf, whose feed ran 253 um from
  the branch copy, against 320 ps. The detailed-route stage now moves such a copy half way before
  routing.
- electrical, port buffers: 10,914 ports reach a tile pin with no cell between, which the check
  counts as logic without a buffer. The check sees the tile through its Liberty view; inside the
  tile each such pin meets only its own port buffer, as ``check_tile_port_buffers`` shows (PASS on
  the routed tile, FAIL with 10,529 pins on the tile's unbuffered scan database).
- slack: setup -64 ps (``u_monitor`` to ``u_hist_error`` counters) and hold -86 ps at FF (to the
  lowest SRAM's address pins), on the old placement and tree; these are not carried over.
- Passed: lock, size, structure, design, equiv, crossings, placement, grid, parasitics, corners,
  power, macros, bench, coverage, ir, gatesim, rtl and mutants.

Detailed routing, fill and extraction (run cluster-final-1)
-----------------------------------------------------------

``make cluster_route`` at 14 threads on the global-route database of run cluster-gr-5 (commit
79bdb81). Before routing, five SRAM clock feeds of 75 to 249 um had their branch copies moved half
way (the sixth was under 40 um). The router's markers by iteration::

    iteration    0      1     2     3    4    5    6
    markers      2,627  578   469   30   5    5    0

Routing took 43 minutes, against more than two hours without convergence in run cluster-route-1.
After the second iteration, 377 of 469 markers lay between y = 1,200 and 1,250 um at the east edge,
where the host ports now are; they cleared in the fourth. Fill placed 81,000 fillers of all three
flavours. ``make cluster_final cluster_gds cluster_top_views cluster_routed_image`` then extracted
the parasitics, streamed the GDS with the 16 tiles in place (153 cells, 16 via cells), and wrote
the cluster's LEF, netlist, SDC, SPEF and Liberty at SS and FF, each corner in a session of its own.

The flow's report on the extracted database (flow SDC)::

    setup wns at ss, ps                          -46.5   (4 top-to-top endpoints, TNS -111.3)
    top to tile, ps                              +11.2
    hold wns at ff, ps                           -26.8   (TNS -1,691.8)
    tile pin spread at ss, ps                     72.0   (0.2 after the tree, 13.2 at global route)
    tiles' registers from the top's mean        -43.0 ps at SS, -12.7 ps at FF

Three things moved the clocks between global route and extraction:

- The trunk came out faster than its estimate: the tile pins' mean arrival fell from about 390 ps at
  the tree to 324 ps at SS, while the register tree moved less, so the tiles' registers went from
  -13.5 to -43.0 ps of the top's mean. The tree stage estimates clock wires with M5's resistance
  and capacitance, and the balance was set on that estimate; which layers the routed trunk took,
  and how far the extraction rules stand from that estimate, has not been read yet.
- Tiles 12 to 15, at the north end beside the SRAM stack and the host ports, reached their pins 50
  to 70 ps later than the other twelve, whose pins lie within 10 ps of each other. Their trunk
  segments pass the region where the router's markers gathered.
- The moved SRAM branch copies lengthened the input wire of the register-tree net that feeds them
  (70 fF on ``clkbuf_3_5_2``, 35 fF on ``wire6401``), which delays every register under that
  branch. The worst hold misses at FF are from registers under other branches to registers under
  this one.

Sign-off (run cluster-final-1)
------------------------------

``signoff run signoff/cdr_cluster.toml -j 8 --record`` on the routed cluster, all checks, both modes,
started at commit b693592 (routed at commit 79bdb81). Results as each check ended::

    PASS  lock, size, structure, design, equiv, placement, grid, parasitics, corners
    FAIL  slack        34 of 39: setup -46.5 ps at SS (func, 6 endpoints); hold -22.0 ps at FF
                       (58 endpoints) and -7.6 ps at TT (2 endpoints), in func and shift
    FAIL  electrical   10 of 13: 4 slews at SS over 320 ps (worst 387 ps at place4834/A);
                       port_buffers, 10,914 ports straight to tile pins (pending, 'tool:')
    PASS  coverage, crossings (7 of 7), power, macros, lvs (7 of 7), routing (6 of 6), bench,
          gatesim, ir, rtl, mutants, drc (3 of 3)

Then, after about 82 minutes in all (the timing audit of 11,000 ports took most of it)::

    PASS  exceptions (3 of 3), constrained (19 of 19), sdc (21 of 21), levels, goals (4 of 4)
    FAIL  clocks       11 of 16: port skew 102.5 ps at SS against 50 ps (2 of 2 port registers, in
                       u_hist_error); clock-pin slew 243.5 ps at TT against 60 ps (89 of 991 pins)
    SIGNOFF FAIL cdr_cluster: 26 passed; failed: slack, clocks, electrical
    figures: power 220.93 mW, cell area 1,280.9 um2, 36,923 timed endpoints (runs/signoff.csv)

Each miss stands in signoff/pending with its figure.

Own checks on the routed cluster
--------------------------------

``make check_vt_share_cluster check_tile_channels check_tile_port_buffers check_tile_skew
check_reset_cluster`` on ``6_final.odb``: SLVT 3.14% (303 of 9,638 logic cells), channels of 2.43 um
on every database from the floorplan on, 10,914 straight ports each met by a tile's port buffer,
every tile's port registers within 0.3 ps of the mean of all tiles (on the script's own estimate of
the wires, not the extraction), and every control output known after reset: all PASS.

``check_flat_timing`` with both levels' sign-off netlists and SPEF: at SS, FAIL with -46.5 ps, the
same endpoints as the cluster's own slack check, the tiles' internal paths adding no worse one; at
FF, FAIL with -42.0 ps from ``dsp_tap1_sign[13]`` to tile 13's ``capture_tap1_q_reg`` and -34.3 ps
into tile 12: inside the late-clocked north tiles, the DSP inputs miss hold by about twice what the
cluster's check reads at the tile pin through the tile's Liberty view (-16.0 ps).

``check_scan_cluster`` on the routed netlist was stopped by its 40-minute time-out without a verdict
(Icarus, 10 chains through the 16 tiles' netlists); it is open.
