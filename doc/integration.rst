Kilkeel-CDR integration
=======================

``cdr_cluster`` is delivered as one hard block for each x16 receive port. Its 16 lane tiles stand in
a column along the west edge, facing the RX DSP, and its top logic with six ``fakeram7_256x32``
SRAMs forms a strip along the east edge, facing the port logic. A neighbouring port's pass-through
bus enters at the south edge and leaves at the north edge. The block is routed on M2 to M7, carries
its own supply mesh on M8 and M9, and takes its supply from bump sites on M9.

The ports and registers are defined in the Kilkeel-CDR interface, and the constraints and their
exceptions in the Kilkeel-CDR constraints. Every figure names the run that made it, and the runs are
listed in Runs. The current hand-off is that of run full-8 (commit ad0c7c7), which took run
full-7's build up again at the cluster's flavour stage, after the cluster's stages on the routed
database began to read the tile interface as flat timing does. The tile and the cluster's stages
up to routing are those of run full-7, which built both levels from an empty build folder after
the ring host's change (commit 9050842). Figures that name an earlier run keep that run's value
here.

The cluster is not signed off. Its sign-off in run full-8 gives SIGNOFF OPEN, with every check
passed except the port-buffer item, which is held open as a fault of the check. The project's flat
timing of both levels passes, and the Liberty views carry no on-chip variation. These are
described under Sign-off and Open items.

Outline and placement
---------------------

==========================================  ===============================================
item                                        value
==========================================  ===============================================
die                                         63.504 x 1,535.490 um
core                                        62.208 x 1,518.210 um, origin at (1.296, 8.640)
tiles                                       44.496 x 92.610 um, R0, x = 1.296 um,
                                            y = 8.640 + 95.04 l um for lane ``l``
channels between tiles                      2.43 um
strip                                       17.712 um wide, east of the tile column
SRAM stack                                  six SRAMs in R0 at x = 55.134 um, from
                                            y = 1,265.760 to 1,523.760 um
==========================================  ===============================================

The block is placed in R0. The abstract carries no ``SYMMETRY`` statement, and a mirrored block
would turn either the DSP pins away from the DSP or the bus against its direction of flow. Every
pin lies on the die edge, so neighbours can abut on all four sides.

=======  ======================================  ====================================================
edge     neighbour                               ports
=======  ======================================  ====================================================
west     RX DSP and phase interpolators          ``dsp_*``, ``pi_code``
east     port logic and the host ring            clocks, resets, scan, ``ring_*``
south    the neighbouring port's bus source      ``bus_in_*``
north    the neighbouring port's bus sink        ``bus_out_*``, each at the x of its ``bus_in`` twin
=======  ======================================  ====================================================

The die keeps a west margin of 1.296 um, and channels of 8.64 um below tile 0 and above tile 15,
inside its own outline. The ring, monitor and scan chains turn into the strip in those channels, and a
neighbour needs no spacing of its own.

Pins
~~~~

Every pin is 0.3 um deep, as wide as its layer's minimum wire, and centred on a routing track of its
layer. Each west pin lies at the height of the tile pin that it faces, so the west pattern repeats
at the tile pitch of 95.04 um. The pitch column gives the least distance between neighbouring pins
of a group and, in parentheses, the most common one where it differs.

======  ======  ====================================  =======  ====================  =====================
edge    layer   ports                                 count    pitch, um             extent, um
======  ======  ====================================  =======  ====================  =====================
west    M4      ``dsp_sample``                        8,192    0.144 (0.192)         y 8.988 to 1,526.508
west    M6      ``dsp_decision``                      2,048    0.256 (0.704)         y 9.168 to 1,526.224
west    M4      ``dsp_tap1_sign``                     16       one per tile
west    M6      ``dsp_valid``                         16       one per tile
west    M4, M6  ``pi_code``, bits 0, 2, 4 and 6 on    112      0.192 (0.336) on      between symbols 31
                M4, bits 1, 3 and 5 on M6                      M4, 0.32 on M6        and 32 of each tile
south   M5      ``bus_in_data``, ``bus_in_valid``     257      0.096                 x 2.364 to 34.716
north   M5      ``bus_out_data``, ``bus_out_valid``   257      0.096                 x 2.364 to 34.716
east    M4      ``scan_in[8:0]``                      9        0.096                 y 10.620 to 11.388
east    M4      ``rst_core_n``, ``clk_core``,         4        0.192                 y 767.532 to 768.108
                ``scan_en``, ``test_mode``
east    M4      ``clk_ring``, ``rst_ring_n``,         89       0.384                 y 1,230.492 to
                ``scan_in[9]``, ``scan_out[9]``,                                     1,264.284
                ``ring_*``
east    M4      ``scan_out[8:0]``                     9        0.096                 y 1,527.804 to
                                                                                     1,528.572
======  ======  ====================================  =======  ====================  =====================

The table was read from the block's abstract, which holds 11,009 signal pins. The east group of 89
lies just below the SRAM stack, next to the ring controller, on every eighth M4 track.

Routing layers and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block leaves no routing layer free over its outline. Signals use M2 to M7 (the clock M4 to M7).
M7 also carries supply straps, and M8 and M9 carry the supply mesh alone. The abstract is written
with every occupied layer blocked, so it holds obstructions on M1 to M9 over the whole die. The chip
reaches the block only at its edge pins and at the M9 supply straps.

Clocks
------

``clk_core`` (1.000 GHz in ``func``, 10 ns in ``shift``) enters the east edge at mid-height, between
tiles 7 and 8. A balanced trunk in the strip feeds the 16 tile clock pins, and a register tree
behind a tap at the trunk root feeds the top's registers and the six SRAMs. ``clk_ring`` (100 MHz)
enters the east edge in the host group and drives a small tree for the ring side of the controller.

Each port budget counts from the mean arrival of its clock at the top's own registers, the tiles and
SRAMs left out. The SDC takes that mean from the sign-off library (``at_mean_arrival``), and the SDC
that ``make handoff`` writes names the register nearest the mean as the reference pin of every port
delay. The tiles' registers are clocked ahead of that mean, so that the DSP inputs, which reach the
tiles with no cell of the block's, keep their hold at FF. The arrivals of the routed database, from
its final stage report (run full-1), are as follows, in ps from the clock pin. The ``clk_ring`` row
is that of run cluster-final-6.

==================================================  =================  =================
arrival                                             SS                 FF
==================================================  =================  =================
top's ``clk_core`` registers, mean                  532.1              348.8
top's ``clk_core`` registers, earliest to latest    456.9 to 697.5     293.1 to 488.3
tile clock pins, mean and spread                    322.4, 11.9        221.6, 13.0
tile's own insertion delay, from its view           164.1              101.8
tiles' registers against the top's mean             -45.6              -25.4
SRAM clock pins against the top's mean              +22.5 to +116.2    +11.9 to +94.5
``clk_ring`` registers, least and greatest clock    68.2 to 87.4       45.3 to 60.0
tree path of the Liberty view
==================================================  =================  =================

The chip's clock must deliver:

* ``clk_core`` at the east pin, driven like ``BUFx2_ASAP7_75t_L``, which the SDC sets on every input
  and with which the trunk was built. The pin loads 4.1 fF at SS and 4.7 fF at FF.
* the chip's registers on each ``clk_core`` interface clocked at the block's mean arrival above. An
  offset between a chip register and that mean comes out of the budget of the paths it launches or
  captures, since the budgets below assume none.
* jitter within the uncertainty that the block was timed with, which is 30 ps for setup and 8 ps for
  hold on ``clk_core`` and 300 ps on ``clk_ring``.
* ``clk_ring`` with no phase or frequency relation to ``clk_core``. The ring port is timed against
  the mean arrival of ``clk_ring`` in the same way.

The crossings between ``clk_ring`` and ``clk_core`` lie inside the block. Each carries a level
through a two-flop ``cdr_sync`` or a word that is held while its level is up, and each is bounded
by one ``clk_core`` period without clock latency, with its hold check removed. The Kilkeel-CDR
constraints, section Crossings, lists them with their reasons. No crossing reaches a port, so the
block's Liberty views hold no path from one clock to the other.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released through two-stage
synchronizers inside the block, so the chip can release either at any phase of either clock. The
SDC bounds the assertion from each pin to every synchronizer at 1,000 ps, and the Liberty views
carry setup arcs on both pins, on ``rst_core_n`` against both clocks. Each domain can be reset alone,
and the outcome at the ports is defined in the Kilkeel-CDR interface, section Resets. After each
release the ports accept the following.

===================  ==========================================  ====================================
port                 after ``rst_core_n``                        after ``rst_ring_n``
===================  ==========================================  ====================================
``dsp_*``            every vector is captured as invalid until   unchanged
                     the host sets ``CONTROL.enable`` of the
                     lane, which resets to 0. ``pi_code`` is 0.
``bus_in_*``         a word in every cycle, in reset too         a word in every cycle
host ring port       no request until ``ring_req_ready`` rises,  no request until ``ring_req_ready``
                     once the core side and every tile are out   rises, once the ring side sees the
                     of reset. The first request taken is        acknowledge low. The first request
                     served normally. Histogram bins are         taken is served normally.
                     refused for the 256 cycles of the reset
                     clear, and top registers are served.
===================  ==========================================  ====================================

Port budgets and loads
----------------------

Budgets are the external part of each path, counted from the mean arrival of the clock named, in
``func``. Every input is driven by ``BUFx2_ASAP7_75t_L`` in the block's timing, and outputs were
timed with the load given. Minimum delays are 0 at every port. The reset pins carry a maximum delay
to the synchronizers instead of a budget.

=============================================  ==========  ==========  ==========  ==================
ports                                          clock       input       output      load
=============================================  ==========  ==========  ==========  ==================
``dsp_sample``, ``dsp_decision``,              clk_core    400 ps
``dsp_tap1_sign``, ``dsp_valid``
``pi_code``                                    clk_core                400 ps      4 fF
``bus_in_*``, ``bus_out_*``                    clk_core    550 ps      550 ps      10 fF
``ring_req_valid``, ``ring_req_write``,        clk_ring    4.0 ns
``ring_req_addr``, ``ring_req_wdata``
``ring_req_ready``, ``ring_rsp_*``             clk_ring                4.0 ns      4 fF
``scan_in[8:0]``, ``scan_out[8:0]``            clk_core    100 ps      100 ps      4 fF
``scan_in[9]``, ``scan_out[9]``                clk_ring    4.0 ns      4.0 ns      4 fF
``scan_en``, ``test_mode``                     clk_core    100 ps
``rst_core_n``, ``rst_ring_n``                 none        1,000 ps
=============================================  ==========  ==========  ==========  ==================

In ``shift`` the budgets are the same, and the scan ports have 4.0 ns of the 10 ns period. In
``func`` the paths from ``scan_in[8:0]`` and to ``scan_out[8:0]`` are false, because ``scan_en`` is
held at 0 and no scan input is selected (``make check_scan_ports`` grounds this on the routed
netlists). The budgets of ``scan_en`` and ``test_mode``
bind in the flow only, since both are held by case analysis in each sign-off mode. The reasons are
given in the Kilkeel-CDR constraints, section Cluster port budgets.

Scan
----

The block is full scan except the six flops of its three reset synchronizers, and the SRAMs are not
on the chains. Every register is an ``SDFH`` flop, which has only a ``QN`` output, so each stage
inverts the shifted data. A chain of ``n`` flops returns its input ``n`` cycles later, inverted when
``n`` is odd. The lengths are those of the chain lists of the stitching stages, and the shift
simulation of the routed database passed through all 10 chains with them (run full-2).

=========  ===================================  ============  ==========  ===============
chain      registers                            clock         flops       at ``scan_out``
=========  ===================================  ============  ==========  ===============
0 to 6     tile registers, tiles 0 to 15        ``clk_core``  3,456 each  not inverted
7          tile registers, tiles 0 to 15        ``clk_core``  3,344       not inverted
8          the top's ``clk_core`` registers     ``clk_core``  893         inverted
9          the top's ``clk_ring`` registers     ``clk_ring``  92          not inverted
=========  ===================================  ============  ==========  ===============

The 10 chains hold 28,521 flops. Both clocks shift at 10 ns, so a load of the longest chain takes
34.56 us.

``scan_en`` and ``test_mode`` are held together, at 0 in functional operation and at 1 for shift.
They change only between test patterns, because the sign-off holds them by case analysis and times
no transition of either. ``scan_en`` opens every clock gate. ``test_mode`` holds the outputs of the
reset synchronizers released, so neither reset pin disturbs shift or capture. A capture cycle with
``scan_en`` at 0 and ``test_mode`` at 1 is not one of the two timed modes.

Power
-----

=========================  ==================================================================
item                       value
=========================  ==================================================================
tile supply                M1 and M2 rails, M5 and M6 straps, supply pins on M6
cluster straps             M5 and M6 in the strip, M7 at a pitch of 5.4 um over the tiles and
                           the strip
mesh                       M8 (horizontal) and M9 (vertical), straps 1.6 um wide at 2.4 um
                           spacing, each net every 8.0 um
bump sites                 122 sites of 16 um on M9, 61 for each net, in two columns at
                           x = 15.876 and 47.628 um
site pitch                 one site every 25 um of a column from y = 25 um to 1,525 um, the nets
                           alternating and the columns starting with opposite nets, so each
                           net has a site every 50 um of each column
supply pins in the         M9 straps, 7 of ``VDD`` and 8 of ``VSS``, over the height of the core
abstract
=========================  ==================================================================

The chip must feed the mesh at the bump sites, which ``flow/cluster/pdn.tcl`` lists in
``build/cdr_cluster/reports/2_3_bumps.csv`` and ``flow/cluster/bump_sources.py`` turns into the
sign-off's feed points (``signoff/cdr_cluster_bumps.toml``). The static IR drop limit of 3% of each
rail is spent inside the block, 0.8% in the tile (from its M6 pins to its rails) and 2.2% in the
cluster (from the bump sites to the tile pins), so the chip's drop ahead of the bump sites is not part
of it. The analysis runs at 0.70 V.

=========================  =======  ===============  ===============  =================
drop                       limit    ``VDD``          ``VSS``          run
=========================  =======  ===============  ===============  =================
tile                       0.8%     0.51% (3.6 mV)   0.55% (3.8 mV)   full-2
cluster                    2.2%     0.94% (6.6 mV)   1.03% (7.2 mV)   full-8
=========================  =======  ===============  ===============  =================

Power is read at TT with the activity of each level's sustained workload bench run
(``test=workload``).

=================================================  ================  ===============
figure                                             value             run
=================================================  ================  ===============
tile                                               11.15 mW          full-4
cluster, with 16 tiles and each SRAM at 2.5 mW     214.0 mW          full-8
=================================================  ================  ===============

The 2.5 mW for each SRAM is the specification's assumption for the IR analysis, set in the sign-off
configuration, and not a figure of a power model. ``fakeram7_256x32`` has a typical-only Liberty view
and an abstract without layout. The SRAM power, and with it the cluster's power and IR drop, are
therefore estimates. So is the timing of every path to or from an SRAM pin (the histogram
read-modify-write), which is read at SS and FF on the typical view with 10% of derating. The cluster's
GDS holds each SRAM as an empty cell with its pins.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/cdr_tile`` and
``build/handoff/cdr_cluster``, which are never committed. It depends on the targets that make each
file, so a stage whose inputs have changed runs again before its products are copied. ``TOP`` below
stands for ``cdr_tile`` or ``cdr_cluster``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - content
     - made by
   * - ``TOP.odb``
     - routed database
     - ``final``, ``cluster_eco_hold``
   * - ``TOP.gds``
     - layout, the cluster's with its 16 tiles placed
     - ``gds``, ``cluster_gds``
   * - ``TOP.lef``
     - abstract
     - ``views``, ``cluster_top_views``
   * - ``TOP.v``
     - netlist without fill and taps
     - ``final``, ``cluster_top_views``
   * - ``TOP_ss.lib``, ``TOP_tt.lib``, ``TOP_ff.lib``
     - timing views at SS, TT and FF
     - ``views``, ``cluster_top_views``
   * - ``TOP_ss.spef``, ``TOP_tt.spef``, ``TOP_ff.spef``
     - parasitics of each corner
     - ``final``, ``cluster_final``
   * - ``TOP_func.sdc``, ``TOP_shift.sdc``
     - constraints of each mode
     - ``handoff`` (``flow/handoff_sdc.tcl``)
   * - ``MANIFEST``
     - every file with its size and SHA-256
     - ``handoff``

Each Liberty view is written in a session of its own corner, from the routed parasitics and from
constraints without driving cells, since the chip drives every pin with its own cells. The tile's
views read ``constraints/cdr_tile_views.sdc``, which leaves out ``set_driving_cell``, and the
cluster's views read the ``func`` SDC with that command set aside. The abstract is written in the SS
session. The kit has one set of extraction rules, so the three SPEF files of a level hold the same
extraction, and the sign-off's own parasitics of each corner match it but for the date line. The
mode SDC files are read on the routed database with its parasitics and written with ``write_sdc``,
which resolves each budget to a delay against a named register clock pin. They keep the sign-off's
driving cells.

The Liberty views carry no on-chip variation on the block's own paths: ``write_timing_model``
ignores ``set_timing_derate``, and the tile's SS view written with and without the 5% derates came
out byte-identical (run flat-timing-1). A chip that times the block through its views and applies
its own derate to the block's cells sees the block's boundary paths without the derate inside the
block. In that run the tile's boundary paths read 18.7 ps (setup at SS) and 14.9 ps (hold at FF)
better through the views than in flat timing of the same netlists. ``make views_ocv`` writes views
that add each port's shift under the tile's derate (``build/cdr_tile/views_ocv``), which read these
paths within 5 to 6 ps of flat timing. The cluster's flavour and hold stages time the tiles
through them; they are not in the hand-off. ``make -j 2 signoff`` also
builds the hand-off views, once the sign-off runs of both levels have ended.

Placement scripts and slice map
-------------------------------

The floorplan, pins and register placement are scripts that find their objects by name. Make
resumes from the first stage whose inputs changed, so a change to any of them rebuilds every later
stage of its level, and a new tile rebuilds the cluster from scan replacement on.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - script
     - target
     - content
   * - ``flow/floorplan.tcl``, ``flow/pins.tcl``
     - ``make LEVEL=cdr_tile floorplan``
     - tile outline from the scan netlist, and its pins by symbol band
   * - ``flow/floorplan_facts.tcl``
     - ``make LEVEL=cdr_tile slices``
     - die, rows, fixed cells, registers, pins and bus stages of the tile's power-grid database, in
       ``floorplan_facts.json``
   * - ``flow/slice_map.py``
     - ``make LEVEL=cdr_tile slices``
     - site of each scripted register from its netlist name, in ``slice_map.csv``
   * - ``flow/place_registers.tcl``
     - ``make LEVEL=cdr_tile slices``
     - places each cell of the map on its site and locks it
   * - ``flow/cluster/floorplan.tcl``
     - ``make cluster_floorplan``
     - cluster outline from the top's cells, the tile column at the 95.04 um pitch and the SRAM
       stack on its 2.16 um grid, all in R0, then the pin plan
   * - ``flow/cluster/pins.tcl``
     - ``make cluster_floorplan``
     - west, south and north ports facing their tile pins, east groups on M4 tracks
   * - ``flow/cluster/pdn.tcl``
     - ``make cluster_pdn``
     - taps, straps, mesh and bump sites
   * - ``flow/cluster/bump_sources.py``
     - ``make cluster_bump_sources``
     - the sign-off's feed points under the bump sites

The slice map of the routed tile holds 1,623 cells in 13 groups. The input, slicer and detector
registers of each symbol lie in its register band near the west edge, and the history at the south
end. The vote tree stages stand in columns at the centre of their groups, the loop filter and code
registers at mid-height, and each bus flop with its inverter under its pin in the bus band. In the
routed tile every mapped cell lies within 1 um of its site (``scripts/check_slice_sites.py``, run
full-2).

``scripts/check_floorplan.py`` holds a placed or routed database to the outline, pin, keep-out,
macro, scan and layer rules given in the Kilkeel-CDR constraints, section Floorplan and scan check.
``make cluster_faults`` gives the cluster's scan, floorplan and power-grid stages six broken copies,
each of which must stop its stage.

Sign-off
--------

Both levels went through sign-off in runs full-4 to full-6, and again in run full-7 (``make -j 2
signoff`` from an empty build folder, with the cluster's flow taken up again from its flavour stage
at commit 9050842; runs/full-7.rst gives the commits). Run full-8 ran the cluster's sign-off again
after its stages from the flavour stage on were rebuilt at commit ad0c7c7. The tile's final
stage ends with the delay-cell trim (``flow/trim_hold.tcl``), which pads 256 DSP inputs to a port
margin of 24 ps at FF, takes out 46 surplus delay cells, and routes and extracts the tile again. The
cluster's flow stages read views of the tile written before the trim (``make LEVEL=cdr_tile
flow_views``), because the trim changes only the hold arcs of the inputs and a new view would rebuild
the cluster from its scan stage. The cluster's stages on the routed database read the trimmed
tile's final views with the tile's own derate, and the cluster's sign-off, its own views and its
hand-off constraints read the final views.

The tile's sign-off (run full-7) gives SIGNOFF PASS with 27 checks, the record being written by the
same run. The cluster's (run full-8) gives SIGNOFF OPEN, with only the port-buffer item open. The
tile's figures equal those of runs full-2 to full-6.

==============================  =====================  ================================
figure, runs full-7 and full-8  tile (full-7)          cluster (full-8)
==============================  =====================  ================================
setup at SS                     +25.9 ps               +0.9 ps
hold at FF                      +9.0 ps                +9.9 ps
hold at TT                      +18.9 ps               +17.6 ps
hold at SS                      +33.0 ps               +26.1 ps
cell area                       2,373.3 um2            1,296.5 um2, top cells
utilization                     58.54%                 73.8%, with taps and SRAMs
SLVT share                      1.51%                  4.23%, top cells
==============================  =====================  ================================

Flat timing (``make check_flat_timing``) times the cluster's netlist with the tile's netlist and
extraction in place of its views, setup at SS and hold at FF. It reads the budgets once as the
cluster's sign-off resolved them, and once against the mean arrival measured again in the flat
netlist, which counts the tiles' registers too.

=========================================  =============  =============
flat timing, run full-8                    setup at SS    hold at FF
=========================================  =============  =============
budgets as the sign-off resolved them      +0.9 ps        +6.1 ps
mean measured again in the flat netlist    +0.9 ps        +2.0 ps
=========================================  =============  =============

The least setup at SS is inside the top, on an eye SRAM's address. The least hold at FF is on the
DSP inputs of tile 15 (``dsp_sample[7724]``), with either set of budgets; through tile 0's bus
inputs it is +6.5 ps. The DSP and bus inputs reach the tiles with no cell of the block's, so their
hold rests on the tile's own margin and on the clock: the tap's delay chain delays the top's
registers, and with them the reference of every port budget, against the tiles. The cluster's
flavour stage chooses the chain's length and flavours on these inputs, timed through the views
with the tile's derate and less the difference to flat timing that it measures on them (3.6 to
4.9 ps of hold at FF in run full-8); in run full-8 it kept four of five buffers. The trim's port
margin of 24 ps is twice the tile's internal hold margin, because flat timing read the tile's
inputs up to 20 ps worse at FF than the tile alone (run tile-trim-1). A chip that times the block
through its views, without the tile's derate, reads these inputs a few picoseconds better than
flat timing does.

Open items
----------

=============================================  ==============================================  ==================
item                                           figure                                          run
=============================================  ==============================================  ==================
cluster sign-off                               SIGNOFF OPEN, every check passed but the        full-8
                                               port-buffer item
sign-off's port-buffer item                    10,914 ports wired straight to tile pins count  full-8
                                               as unbuffered, a fault of the check. Every
                                               such pin meets the tile's own port buffer,
                                               which ``scripts/check_tile_port_buffers.py``
                                               checks in its place (PASS).
=============================================  ==============================================  ==================

Beyond these, the four-state and scan simulations use the platform's RVT cell models renamed for the
other flavours, and the capture state of scan (``scan_en`` 0, ``test_mode`` 1) is not timed.
