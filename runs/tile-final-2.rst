Tile outline at 58% utilization
===============================

Commit 1f68add, ``make LEVEL=cdr_tile cts`` from the floorplan on, then ``make LEVEL=cdr_tile
gds views routed_image``, at 6 threads, from the synthesis and scan databases of tile-final-1 (the RTL
is frozen). Then ``signoff run signoff/cdr_tile.toml -j 6 --record`` and ``make checks_tile``.

Cause
-----

In tile-final-1 the cell area grew from 2,031 um2 in the scan netlist (synthesis buffers aside) to
2,412 um2 routed, and 1,703 of the added cells were ``HB4xp67`` LVT hold cells (174 um2). Two stood on
each of the 640 sample and decision inputs, one on each of the 256 bus inputs, and 167 elsewhere.
Before repair, hold at FF was -53.2 ps at ``g_symbol[2].u_slice.capture_sample_q[2]_reg/D``, with
1,043 endpoints short. An input register takes its sample from its pin through one ``BUFx2`` port
buffer (12.6 ps at FF) and needs about 25 ps more, plus the margin. The 5% derates on about 116 ps of
clock at each end, the 8 ps uncertainty and the -20 ps budget make that need. Offered all four delay
cells, the repair took ``HB4xp67`` (30 ps at FF) first and a second one for the margin, so an input
register was left with about 38 ps of hold slack at the tree
(``g_symbol[40].u_slice.capture_sample_q[3]_reg``), 28 ps past the margin.

Fix
---

* The port buffer of each single-load ``dsp_*`` input is ``HB4xp67`` RVT (38 ps at FF), which the
  dont-use list bars from the resizer. It is the buffer that sign-off wants at the port and most of
  the hold delay at once, and it costs the setup slack that these inputs have to spare.
* Hold is repaired first with ``HB1xp67`` and ``HB2xp67`` RVT alone, then with every delay cell for
  what is left, at a margin of 12 ps (was 10). The input registers take one ``HB2xp67`` each.
* The outline keeps its height of 341 rows (92.07 um of core, 92.61 um of die, on the cluster's
  95.04 um pitch) and takes its width from the scan netlist with the growth measured after the tree
  on the old outline, 2,365 / 2,031 = 1.165.
* After extraction, ``flow/flavour.tcl`` swaps threshold flavours with no wire changed. The first
  routed database read setup -11.9 ps at SS on three bus inputs, where global-route repair had put
  ``HB2xp67`` cells on the 90 um crossing of the tile, and hold +6.1 ps at FF. 21 swaps gave setup
  +17.0 ps and hold +10.3 ps.

A branch of its own for the 640 input registers was tried first, on the old placement with the new
port cells. Built after
the tree, with a ``BUFx12f`` on the clock gate's output and 16 ``BUFx8`` leaves along the input
column, it clocked them 11 ps before the slicer registers at SS and 3.5 ps at FF, and only 3.3 ps and
1.2 ps before the mean of all registers, which moves with them since they are 37% of the registers.
Its 113 um trunk cost about as much as the tree level that it skipped. Built by the tree builder
instead, behind the gate with the gate's two feed buffers moved onto the rest, it came 7.5 ps before
the mean. Hold repair then placed more cells than without the branch (927 against 836, the worst misses on
scan paths out of the input registers), and the area fell by 10 um2 only. Neither is kept.

Flow
----

=================================  ========  ========  ========  ==========
stage                              setup     hold      overflow  runtime, s
=================================  ========  ========  ========  ==========
placement, ideal clock             +66.2     -         -         25
clock tree, repaired               +10.9     +11.3     -         83
global route                       -19.0     +5.6      0
global route, repaired             +23.5     +10.1     0
detailed route and extraction      -11.9     +6.1      -         3,222 and 83
threshold swaps                    +17.0     +10.3     -
=================================  ========  ========  ========  ==========

Setup is at SS and hold at FF, in ps. Detailed routing converged in 7 iterations and took 49 minutes
(65 in tile-final-1), most of it in the first three, and the whole route stage 54 minutes (71)::

    markers by iteration   7,605  1,237  1,091  24  7  7  0

Sign-off
--------

``SIGNOFF PASS cdr_tile: 27 passed``, with frozen, macros, antenna, rebuilt, levels, faults and record
not applicable (``--record`` wrote runs/signoff.csv). The run took 20 minutes. The DRC ran on 36 of the
die's 50 windows, and 13,642 markers in 14 rules that stock blocks break too were not judged. The
least hold slack is on a bus input (``bus_in_data[214]`` to ``bus_out_data[214]_reg/D``), 2 ps under
the flow's own figure for it.

=================================  ===================  ===================
figure                             tile-final-1         tile-final-2
=================================  ===================  ===================
setup slack, func and shift, SS    +25.7 ps             +22.4 ps
hold slack, func and shift, FF     +7.3 ps              +8.4 ps
clock latency at SS                194.4 ps             195.3 ps
clock latency at FF                116.0 ps             116.2 ps
clock skew                         22.8 ps              16.5 ps
port skew                          13.7 ps              8.4 ps
power, bench workload              11.58 mW             11.07 mW
static IR drop                     0.66%                0.55% (3.8 mV)
die                                41.904 x 92.610 um   44.496 x 92.610 um
die area                           3,880.7 um2          4,120.8 um2
cells placed, taps and fill aside  19,927               19,649
cell area                          2,412.2 um2          2,361.7 um2
utilization with taps              63.2%                58.25%
wire length                        129,852 um           119,900 um
router markers, DRC                0 and 0              0 and 0
=================================  ===================  ===================

=================================  ===================  ===================
cells                              tile-final-1         tile-final-2
=================================  ===================  ===================
``HB4xp67``                        1,703 LVT            642 RVT, port cells
``HB2xp67``                        0                    1,377 RVT, 7 LVT
``BUFx2``                          1,399 LVT            758 LVT, 14 RVT
port and delay cells, dsp inputs   1,922                1,334
=================================  ===================  ===================

The port and delay cells of a sample or decision input take 0.277 um2 in tile-final-1 and 0.181 um2
here.

Own checks
----------

``make checks_tile`` passed on ``6_final.odb``: scan shift through the 8 chains (1,721 flops), the
four-state reset simulation of the RTL and of the routed netlist, the SLVT share (1.53%) and the slice
sites (1,623 mapped registers, none beyond 1 um). ``scripts/check_floorplan.py`` passed on the routed
tile, with 58.25% utilization after the clock tree (window 56% to 60%) and an aspect ratio of 2.07.

Open
----

Hold at FF is +8.4 ps in sign-off and +10.3 ps in the flow, short of the 12 ps aimed at. The five
least slacks (8.4 to 10.0 ps) are on input ports: two bus inputs, whose 90 um crossing also sets
their setup, two ring inputs and one scan input. The threshold swaps had already made the cells on
those paths RVT or had left them for setup, so they could give no more. The
cluster has not been rebuilt with this tile, so its flat timing was not run. The tile is 2.592 um
wider, its east-edge pins and its south and north pins have moved east by up to 3.1 um, and the 649
west pins are unchanged.

A second route for more hold margin (run tile-final-3, commit b783424 on the branch
``tile-outline-hold``, not merged) repaired hold at 16 ps at global route and mended it to 14 ps at
FF in the threshold swaps. After the swaps the flow read setup +10.2 ps at SS, hold +13.3 ps at FF
and 58.7% utilization, but 9 pins over the slew limit, so it was not signed off and the flow on main
keeps the margin of this run.
