Run full-8: the cluster's stages on the extraction read the tile interface as flat timing does
==============================================================================================

Run full-8 rebuilt the cluster from its flavour stage on, after commit ad0c7c7 changed how the
cluster's stages on the routed database read the paths between the top and the tiles. It is one
``make -j 2 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of main at ad0c7c7, started at 06:09,
with the locked limits beside the clone and a copy of run full-7's build folder as its build
folder, so that ``make`` took up at the first stages whose inputs had changed: the tile's TT view
with its own derate (new) and the cluster's flavour stage. The tile's SS and FF views with its own
derate had been written into full-7's folder at 05:18 by ``make views_ocv`` targets from the same,
unchanged scripts, and ``make`` took them as up to date. The tile's layout, views and sign-off are
full-7's; its sign-off did not run again, since none of its inputs changed. The cluster's synthesis,
placement, tree and route are full-7's too.

Cause of full-7's flat-timing miss
----------------------------------

In run full-7 flat timing with the sign-off's budgets read hold -10.2 ps at FF on tile 15's DSP
inputs, where the flavour stage's chain rule had read +16.9 ps on the same paths. Timed again on
full-7's databases in scratch sessions, the 27 ps fall into three parts:

* The port budgets' reference. Each port budget of the cluster's SDC counts from the register
  nearest the mean clock arrival (``at_mean_arrival``), and every stage of the cluster's flow read
  the SDC before its parasitics, so the register was picked on unloaded wires. The flavour and hold
  stages of full-7 referred every budget to ``u_hist_error.g_engine[2].u_bank.clear_bin[0]_reg``,
  which sits behind a long leaf wire: flat timing reaches it at 325.2 ps at FF (early) and
  560.7 ps at SS (late), against 292.1 ps and 514.6 to 521.4 ps for the registers that the
  sign-off resolves at those corners (``u_reset_tree.ring_stage_reset_n[2]_reg`` at FF,
  ``u_reset_tree.leaf_n[0]_reg`` at SS). Every straight input therefore read about 33 ps more hold
  at FF, and 39 to 46 ps less setup at SS, in the flow than in the sign-off and in flat timing.
* The derate inside the tile, which ``write_timing_model`` leaves out of the views: 8.6 to 11.0 ps
  on the hold of the DSP inputs at FF (``make views_ocv``).
* A rest: flat timing reads the same inputs 3.6 to 4.9 ps worse in hold at FF than the views with
  the tile's derate, and 4.1 to 7.0 ps better in setup at SS. It is not split further here.

With the SDC read after the extraction, the two-corner SDC of the flow picks
``u_reset_tree.leaf_n[5]_reg``, reached within 0.1 ps of the sign-off's FF register and 4.4 ps
before the mean at SS.

Changes (ad0c7c7)
-----------------

* The flavour, hold and final-report stages, the cluster's own views and the interface report read
  the SDC after the parasitics (``flow/cluster/eco_flavour.tcl``, ``eco_hold.tcl``,
  ``final_report.tcl``, ``top_views.tcl``, ``interface_report.tcl``).
* The stages on the extraction time the tiles through the final views with the tile's own derate
  (``TILE_ECO_VIEWS``, ``build/cdr_tile/views_ocv``); ``flow/signoff.mk`` builds them after the
  tile's flow and before the cluster's flavour stage.
* The chain step chooses the tap chain's length (buffers out from the tap's end) and then the
  flavours of the buffers left, by the smaller of setup at SS on paths to and from tile pins and
  hold at FF on the 10,537 tile inputs wired straight to a port, which the hold stage cannot pad.
  Hold on the other tile pins is left to the hold stage. Each side keeps a margin: twice the
  budgets' reference register's offset from the mean at its corner (the sign-off's register lies
  no further from the mean), and the largest difference between the views and flat timing of the
  straight inputs, measured once in the stage, tile by tile, by ``flow/cluster/flat_interface.tcl``
  in sta with the tile's final netlist and extraction.

``flow/cluster/flat_interface.tcl`` fails on an input it cannot read. Given a pin list with one
name that does not exist, it stopped with::

    flat_interface ff: FAIL, 4 straight inputs of g_lane[0].u_tile listed, 3 found

and the flavour stage stops when a tile's line is missing from its output.

Flavour stage
-------------

The trunk swaps are full-7's (tile pins 36.1 ps apart before them, 14.7 ps after). The chain step
read::

    chain: 10537 straight tile inputs; budgets refer to u_reset_tree.leaf_n[5]_reg/CLK, -4.4 ps from the mean at SS and 0.0 ps at FF
    chain: margins 8.8 ps on setup (0.0 flat), 5.0 ps on hold (4.9 flat)
    chain of 5 buffers: setup -21.1 ps at SS, hold 18.6 ps at FF, with the margins
    chain without 1 buffers: setup 3.7 ps at SS, hold 5.4 ps at FF
    chain without 2 buffers: setup 29.2 ps at SS, hold -7.8 ps at FF
    chain without 3 buffers: setup 54.7 ps at SS, hold -21.1 ps at FF
    chain without 4 buffers: setup 80.2 ps at SS, hold -34.4 ps at FF
    chain without 5 buffers: setup 109.8 ps at SS, hold -50.8 ps at FF
    chain: 1 buffers taken out, 4 left
    chain 1 SL: setup 6.8 ps at SS, hold 3.3 ps at FF
    chain 4 SL: setup 22.0 ps at SS, hold 1.2 ps at FF
    chain 1 R: setup -3.7 ps at SS, hold 7.3 ps at FF
    chain 4 R: setup -28.3 ps at SS, hold 14.1 ps at FF
    chain: 0 of 4 buffers to L; setup 5.0 ps at SS, hold 5.0 ps at FF, with the margins
    setup by flavour: 72 cells to SLVT; setup 5.8 ps at SS, hold -11.6 ps at FF

(trials 2 and 3 of each flavour left out here). In the flat measurement the views read the
straight inputs 3.6 to 4.9 ps better in hold at FF than flat timing, on every tile, and 4.1 to
7.0 ps worse in setup at SS, so only the hold side took a flat margin. Full-7's rule, on the views
without derate and the budgets' register picked before the extraction, had taken two buffers out.

Hold stage and final report
---------------------------

The hold stage repaired 78 slew misses on the extraction, put in 35 delay cells (33 in full-7),
routed the 93 changed nets, the chain's net to the tap among them, and ended with 0 violations.

==============================================  ============  ============
figure, final report                            full-7        full-8
==============================================  ============  ============
setup at SS, ps                                 +2.0          +0.9
hold at FF, ps                                  +9.9          +9.9
hold at SS, ps                                  +26.1         +26.1
top registers' mean at SS / FF, ps              484.0/313.8   520.4/331.1
tiles from the top's mean at SS / FF, ps        +1.0/+9.3     -35.5/-8.2
tile pin spread at SS / FF, ps                  11.2/14.9     11.2/14.9
delay cells of the hold stage                   33            35
==============================================  ============  ============

The final report's least setup is inside the top (top to top +0.9 ps); paths from the top to the
tiles read +13.4 ps through the views with the tile's derate.

==================================  ==============  =============================================
cluster stage                       minutes         figures
==================================  ==============  =============================================
flavours (6 threads)                40.2            1 chain buffer out, setup +5.8 ps, hold
                                                    -11.6 ps before the hold stage
hold (14 threads)                   40.6            35 delay cells, 93 nets routed again,
                                                    0 violations
final report, GDS and views         about 3         setup +0.9 ps at SS, hold +9.9 ps at FF
==================================  ==============  =============================================

Sign-off
--------

The cluster's sign-off (signoff 1.6d, -j 14, from 07:36, about 62 minutes) gave SIGNOFF OPEN with
28 checks passed and the lock compared. Only the port-buffer item of the electrical check is open:
tried again, it still counts the 10,914 ports wired straight to tile pins, so the 'tool:' row
stays and ``scripts/check_tile_port_buffers.py`` passes in its place.

==================================  ==================  ==================
figure, cluster sign-off            full-7              full-8
==================================  ==================  ==================
setup at SS                         +2.0 ps             +0.9 ps (eye SRAM
                                                        bank 0 addr_in[3])
hold at FF, TT, SS                  +2.9, +17.2,        +9.9, +17.6,
                                    +26.1 ps            +26.1 ps
slew, worst pin                     283 ps              283 ps
capacitance, worst pin              12.1 fF             12.1 fF
register clock-pin slew at TT       42.4 ps             42.4 ps
port skew, clk_ring in func         5.1 ps              5.1 ps
port skew, clk_core in shift        61.5 ps             61.5 ps
routing, LVS, drc                   PASS                PASS (0 of 26,230
                                                        nets open, 258
                                                        rules)
IR drop, VDD and VSS                0.94%, 1.03%        0.94%, 1.03%
power, bench workload               214.0 mW            214.0 mW
cell area, top                      1,296.3 um2         1,296.5 um2
==================================  ==================  ==================

The least hold at FF is now on an error SRAM's ``we_in`` (+9.9 ps); tile 0's bus inputs, +2.9 ps
in full-7, are no longer the worst. The least setup at SS is the same eye SRAM address path as in
full-7, inside the top. The run renewed the cluster's rows of runs/signoff.csv (setup, hold, cell
area, wire length); the tile's rows are unchanged.

Checks
------

``make handoff`` collected both levels, and the project's checks then ran four at a time, all
passing:

==================================  ==============================================================
check                               full-8
==================================  ==============================================================
scan shift                          cluster 10 chains, 28,521 flops; tile 8 chains, 1,721 flops
four-state reset                    RTL of both levels, routed tile and routed cluster
SLVT share                          4.23% top, 1.51% tile
slice sites                         1,623 registers, none beyond 1.0 um
channels                            every cluster database
skew between tiles                  pins 11.2 ps apart at SS, 14.9 ps at FF, no tile beyond 20 ps
tile port buffers                   10,914 straight ports, no tile pin without its buffer
func-mode scan exception            10 scan inputs reach 10 flops with SI unselected
flat timing, sign-off budgets       setup +0.9 ps at SS; hold +6.1 ps at FF
flat timing, mean measured again    setup +0.9 ps at SS, hold +2.0 ps at FF
==================================  ==============================================================

With the sign-off's budgets, the least hold at FF is on tile 15's DSP inputs (``dsp_sample[7724]``,
+6.1 ps; -10.2 ps in full-7) and through tile 0's south-edge pins +6.5 ps (-9.7 ps in full-7);
the least setup at SS is the eye SRAM address path inside the top (+0.9 ps), and through tile 0's
south-edge pins +10.7 ps. The chain step had foreseen +5.1 ps on the straight inputs at FF (+10.0
ps in the flow less the 4.9 ps measured difference). ``make`` ended with rc=2 only because the
cluster's verdict is SIGNOFF OPEN (``signoff_verdicts``); every check target passed.

Time
----

From 06:09 to 08:58: tile TT view with derate about 2 minutes, cluster flavour to views 06:11 to
07:36, cluster sign-off 07:36 to about 08:38, hand-off and checks to 08:58.

Not done
--------

The cluster stays SIGNOFF OPEN on the port-buffer item, a fault of the check. The cluster's stages
up to global route and the tile's flow still read their SDC before any parasitics, so their port
budgets refer to registers picked on unloaded wires; only the stages on the extraction were
changed, and a change to the earlier stages rebuilds both levels from placement. The run did not
start from an empty build folder.
