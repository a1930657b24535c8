Release 1.0
===========

Both levels were built from empty build folders on clean checkouts of main and signed off.

* Tile, from an empty build folder at d71b576: ``make LEVEL=cdr_tile gds views`` at 6 threads (run
  tile-final-4).
* Cluster, from an empty build folder at d71b576: ``make cluster_gds cluster_top_views
  cluster_bump_sources cluster_routed_image`` (run cluster-final-6), through detailed route. The same
  command resumed at 3d5e556 from the ECO stage on, through the flavour and hold stages, the final
  report, the GDS and the views.
* Tile sign-off at d71b576: ``signoff run signoff/cdr_tile.toml --record``, then ``--release``,
  and ``--release`` again at 9c647d6, whose constraints differ in comments only.
* Cluster sign-off at 3d5e556: ``signoff run signoff/cdr_cluster.toml -j 10 --record``, then
  ``--release -j 12``.
* Own checks and hand-off views at 3d5e556: ``make checks_tile checks_cluster``,
  ``python3 scripts/check_floorplan.py --level cdr_tile build/cdr_tile/6_final.odb`` and
  ``make LEVEL=cdr_tile handoff``.

The two clean checkouts hold the same flow. The tile's second checkout rebuilt every product that
the cluster reads (netlist, DEF, SPEF, abstract and the three Liberty views) equal to the first, line
for line apart from dates, and equal to those of tile-final-2. Between d71b576 and 3d5e556 the flow
scripts changed in comments only, except the ECO stage, whose balance target and delay-buffer
insertion changed as described below. The stages before it do not read either change, so the
cluster's databases are those that 3d5e556 builds from an empty folder. The comment-only claim was
checked by comparing each changed script with its comment lines and blank lines taken out.

``make signoff`` runs the same targets one after another. Run by hand, the tile's sign-off, the
cluster's build and the checks ran side by side, and the whole took about four and a half hours.

Verdicts
--------

=======================  ==============================================================  ==========
run                      verdict                                                         commit
=======================  ==============================================================  ==========
tile, ``--record``       SIGNOFF PASS, 26 checks passed                                  d71b576
tile, ``--release``      SIGNOFF PASS, 27 checks passed                                  d71b576
tile, ``--release``      SIGNOFF PASS, 27 checks passed                                  9c647d6
cluster, ``--record``    SIGNOFF OPEN, 27 checks passed, ``electrical`` open             3d5e556
cluster, ``--release``   SIGNOFF FAIL, 28 checks passed, ``electrical`` failed           3d5e556
=======================  ==============================================================  ==========

The cluster's one open item is ``port_buffers`` of ``electrical``, tried again in this run::

    fail port_buffers: 10914 ports meet logic with no buffer or pad between: bus_in_data[0], ...

It still counts the ports wired straight to tile pins, so the 'tool:' row stays in signoff/pending,
and ``scripts/check_tile_port_buffers.py`` passes in its place. Every other check of the cluster
passed. Its figures, written to runs/signoff.csv by the ``--record`` run:

============================================  =========================================
figure                                        value
============================================  =========================================
setup at SS, TT, FF (func)                    +3.2, +138.8, +206.4 ps
hold at SS, TT, FF (func)                     +30.2, +19.0, +4.9 ps
worst setup path                              ``u_hist_error.g_engine[2].u_bank.clearing_reg``
                                              to ``u_hist_error.reached_q[2]_reg``
worst hold path at FF                         ``u_ring_ctrl.u_master.access_wdata[29]_reg`` to
                                              ``down_data[0][29]_reg``
clock-pin slew at TT                          40.7 ps, none of 991 pins over 60 ps
port skew, func                               ``clk_ring`` 10.7 ps; no ``clk_core`` port register
port skew, shift                              ``clk_core`` 90.9 ps against 500 ps
signal slew, capacitance                      no pin over; worst 313.7 ps at SS against 320 ps
routing, LVS, drc                             0 of 26,422 nets open, 7 of 7, 258 rules
static IR drop                                0.95% ``VDD``, 1.11% ``VSS`` (limit 2.2%)
power at TT, bench workload                   213.0 mW
die                                           63.504 x 1,535.49 um, 97,510 um2
============================================  =========================================

The tile's sign-off gave the figures of tile-final-2: setup +22.4 ps at SS, hold +8.4 ps at FF,
58.25% utilization, 4,120.8 um2, 11.07 mW, IR drop 0.51% and 0.55%.

Cluster on the new tile
-----------------------

The tile of tile-final-2 is 2.592 um wider than that of tile-final-1, with the same height, pitch and
pins. Its DSP inputs carry one ``HB4xp67`` RVT port cell and one small hold cell where the old tile
had two ``HB4xp67`` LVT cells, so its FF view asks for more hold time at those pins (median 35.0 ps
against 16.0 ps for ``dsp_sample``). These port nets reach the tiles with no cell of the cluster's.
Timed with the new views, the routed database of cluster-final-5 read 6.2 ps short of hold at FF on
``dsp_sample[7167]`` of tile 13. The input changes at the early arrival of the SDC's reference
register (288.6 ps), the tile's clock pin sees its late arrival (244.8 ps), and the view asks for
43.2 ps of hold after that pin. The two clock paths share only the port.

The ECO stage now has a balance target of its own, ``{ss -30 ff 0}`` against ``{ss -5 ff 15}`` for
the clock-tree stage. It takes one more delay buffer out of the tap chain, which clocks the tiles
about 25 ps earlier at SS and 15 ps at FF against the top's registers. The tile inputs kept 44.7 ps
of setup at SS on that database, so there was room.

In this run the chain had 4 buffers, and the balance asked for one more (``delay chain of 4 buffers
changes by 1``). The first attempt of the ECO stage stopped there with EST-0104 in
``insert_buffer``, which had never run on this path, since the parasitics are part extracted and
part estimated. The delay buffers of the chain and of early port registers now go in by odb, and
their nets are estimated with the other changed nets.

===========================================  ==================  ==================
figure                                       cluster-final-5     cluster-final-6
===========================================  ==================  ==================
tile                                         tile-final-1        tile-final-2
die, um                                      60.912 x 1,535.49   63.504 x 1,535.49
tiles' registers from the top's mean, SS     -10.3 ps            -45.4 ps
tiles' registers from the top's mean, FF     -2.1 ps             -25.6 ps
tile clock pins apart, SS and FF             15.2, 17.2 ps       12.0, 13.5 ps
hold cells of the hold stage                 161                 124
top cells, taps excluded                     9,935               10,005
final report setup at SS                     +8.6 ps             +3.2 ps
final report hold at FF                      +9.3 ps             +4.9 ps
===========================================  ==================  ==================

Clocking the tiles earlier takes hold from the tile outputs into the top's monitor registers, which
the hold stage repaired (89, 33 and 2 cells in three rounds, worst -49.9 ps before). Two SRAM write-data
inputs of error engine 2 stayed 2.0 and 0.7 ps under the 10 ps margin, because the setup room
allowed no cell. The final report's worst setup path is ``u_hist_error.g_engine[2].u_bank.clearing_reg``
to ``u_hist_error.reached_q[2]_reg``, +3.2 ps at SS.

Stage times at 6 threads (14 for routing): clock tree 35 minutes, global route 10, detailed route 33,
ECO stage 59, flavour 26, hold about 40, final report 4.

Own checks
----------

=====================================  ==============================================================
check                                  result
=====================================  ==============================================================
tile: reset of RTL and netlist         PASS, every control output known after reset
tile: scan shift                       PASS, 8 chains, 1,721 flops
tile: SLVT share                       PASS, 1.53%
tile: slice sites                      PASS, 1,623 registers, none beyond 1 um
tile: floorplan                        PASS, 58.25% utilization (window 56% to 60%), 0 misses
cluster: scan shift                    PASS, 10 chains, 28,521 flops
cluster: reset of the netlist          PASS
cluster: SLVT share                    PASS, 3.63%
cluster: channels                      PASS on every database from the floorplan on, 2.43 um
cluster: skew between tiles            PASS, pins 12.0 ps apart at SS and 13.5 ps at FF
cluster: tile port buffers             PASS, 10,914 straight ports, every tile pin buffered
cluster: scan ports in func            PASS, 10 scan inputs reach 10 flops with SE at 0
flat timing, SS                        PASS, setup +3.2 ps
flat timing, FF                        FAIL, hold -6.1 ps
=====================================  ==============================================================

The flat miss is on ``dsp_sample[8191]`` into ``g_lane[15]``'s
``g_symbol[63].u_slice.capture_sample_q[7]_reg``, through the tile's ``HB2xp67`` hold cell and
``HB4xp67`` port cell, and on the same input of tile 14 (-5.6 ps). The cluster's own timing through
the tile's views holds these inputs. The north trunk clocks tiles 14 and 15 9.4 and 9.8 ps after the
tiles' mean at FF (check_tile_skew). The miss stays in signoff/pending with its three attempts.

Hand-off
--------

``make LEVEL=cdr_tile handoff`` built every view of both levels into ``build/handoff`` with its
manifest of 24 files: routed databases, GDS, abstracts, netlists, Liberty at SS, TT and FF written
one corner a session, SPEF for each corner, and the ``func`` and ``shift`` SDCs.

Not run or open
---------------

* The cluster's sign-off with the release bars fails on its one open item, the port-buffer 'tool:'
  row, since the release bars allow no open item. Every other check passed in that run too, the
  record check among them (18 of 18 figures agree with runs/signoff.csv).
* ``make signoff`` was not run as one command. Its parts ran by hand as listed above, from empty
  build folders.
* The flat hold miss above, and the port-buffer 'tool:' row.
* The first attempt of the cluster's ECO stage stopped with EST-0104 after 31 minutes, and was run
  again from the same database after the fix.
