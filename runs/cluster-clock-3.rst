Cluster clock trial 5: both tree-stage options through the routed database
============================================================================

Trial 4 of runs/cluster-clock-2.rst (the monitor capture on tile 15's trunk branch, and the tap's
chain built of trunk buffers with a trunk stage's wire) was judged at global route. Trial 5 takes
the same two options through the rest of the cluster's flow: detailed route, the flavour stage,
the hold stage and the final report on a fresh extraction. It ran in a build folder of its own,
a clone of main at f916665 with run full-5's placement and tile products copied in, with
``BRANCH_REGISTERS='15 u_monitor.monitor_*' TAP_CHAIN_SEGMENT=47.52`` set, at ``nice -n 10`` beside
run full-6, with the flow's thread counts except detailed routing, which had 8 threads instead of
14. The hold stage's copy of the extraction for its own report was the one of commit 0e432c7 (it
decides nothing). The cluster's sign-off was not run on this trial: its final report had already
missed setup.

Tree stage and global route
---------------------------

The tree stage and global route reproduced trial 4 line for line::

    branch of lane 15: 19 registers matching u_monitor.monitor_* on clk_branch_15_net from clk_trunk_14_15_out at (48.1, 1376.8)
    balance at ss: 3 delay buffers, 101.2 ps for 125.9 ps
    balance at ff: 3 delay buffers, 67.8 ps for 70.8 ps

with setup -7.3 ps at SS and hold +8.0 ps at FF after repair at global route, and the tiles -0.1 ps
(SS) and +6.5 ps (FF) from the top's mean on the estimate.

Routed database
---------------

Detailed route ended with 0 violations. The flavour stage made 41 cells SLVT (full-5: 26) and
read setup +9.1 ps at SS and hold -32.0 ps at FF before the hold stage (full-5: +5.9 and -12.3 ps).
The hold stage put in 150 delay cells in two rounds (full-5: 79), for 127 and then 23 inputs short
of 10 ps. The final report, on the hold stage's database extracted afresh:

==============================================  ============  ============
figure, final report                            full-5        trial 5
==============================================  ============  ============
setup at SS, ps                                 +5.9          -19.2 (TNS
                                                              -66.4)
hold at FF, ps                                  +8.5          +6.4
hold at SS, ps                                  +28.8         +30.8
top registers' mean at SS / FF, ps              531.4/348.3   526.9/345.2
tiles from the top's mean at SS / FF, ps        -45.9/-25.3   -46.5/-24.5
tile pin spread at SS / FF, ps                  10.9/12.2     12.7/20.2
buffers                                         4,012         4,045
top cell area, um2                              1,296.9       1,297.8
==============================================  ============  ============

``make cluster_interface_report INTERFACE_DB=6_final.odb`` with the final SPEF, on both
databases (full-5's with the report of this commit)::

    part                                  full-5 SS   FF    SS/FF    trial 5 SS   FF    SS/FF
    trunk, port to tile pins                321.4   221.2   1.453      316.3   218.9   1.445
    tile tree, from the view                164.1   101.8   1.612      164.1   101.8   1.612
    tile registers                          485.6   323.0   1.503      480.4   320.7   1.498
    tap chain, port to tap input            120.8    75.9   1.592      114.4    72.6   1.576
    tap and register tree                   410.6   272.4   1.507      412.4   272.6   1.513
    top registers' mean                     531.4   348.3   1.526      526.9   345.2   1.526
    tile registers from the top's mean      -45.9   -25.3       -      -46.5   -24.5       -
    tap chain cells: full-5 5 x BUFx4_ASAP7_75t_SL; trial 5 BUFx12f_ASAP7_75t_L, 2 x BUFx12f_ASAP7_75t_R

==============================================  ============  ============
interface, final SPEF, worst path               full-5        trial 5
==============================================  ============  ============
setup at SS, top to tile, ps                    +30.1         +13.4
setup at SS, tile to top, ps                    +238.1        +242.4
hold at FF, top to tile, ps                     +9.4          +14.3
hold at FF, tile to top, ps                     +10.8         +42.1
==============================================  ============  ============

What the routed database shows
------------------------------

- The tap chain's option gains nothing once routed. On the extraction, full-5's BUFx4 chain
  scales by 1.592 from FF to SS, not the 1.743 of the tree stage's estimate, because the flavour
  stage made all five of its cells SLVT; the trunk-buffer chain scales by 1.576. The top's whole
  path scales by 1.526 in both runs against the tile's 1.50, and the tiles sit in the same place:
  -46.5/-24.5 ps against -45.9/-25.3 ps.
- The offset that the tree stage sets on its estimate does not survive routing. From global route
  (trial 4's interface report) to the extraction, the trunk's part fell from 434.2 to 316.3 ps at
  SS and from 298.6 to 218.9 ps at FF, and the top's mean only from 598.7 to 526.9 ps and from
  394.2 to 345.2 ps, so the tiles moved from -0.4/+6.2 ps to -46.5/-24.5 ps; in full-5 the same
  step took them from -27.2/+1.0 ps to -45.9/-25.3 ps. The tree stage and global route estimate every clock
  wire with ``set_wire_rc -clock -layer M5``, and the trunk's part, buffers included, comes out
  27% shorter at SS on the extraction, against 12% for the top's path.
- On the extraction, the tiles' offset from the top's mean nearly tracks between corners: an
  offset of -45.9 ps at SS would be -30.6 ps at FF if it scaled as the tile's path (1.503), and it
  is -25.3 ps, about 5 ps apart; trial 5's -46.5 ps would be -31.1 ps, against -24.5 ps.
- The branch does what it was built for: tile 15's outputs into the monitor capture hold by
  +42.1 ps at FF, against +10.8 ps on the tap. But the crossing between the tiles' clock and the
  top's moves with it, to the capture registers' outputs. Before the hold stage the worst hold at
  FF was -32.0 ps (full-5: -12.3 ps), and the hold stage put in 150 delay cells against full-5's
  79. Read from the final netlists by ``scripts/hold_cell_loads.py``, full-5's cells drive 61 SRAM pins, 3 capture registers in
  ``u_monitor``, 7 registers in ``u_hist_error``, 1 in ``u_hist_eye`` and 6 elsewhere, and 1
  stands behind another delay cell; trial 5's drive 76 SRAM pins, 32 registers in
  ``u_hist_error``, 14 in ``u_hist_eye``, none in ``u_monitor`` and 5 elsewhere, and 23 stand
  behind another delay cell. After the hold stage the capture registers' outputs still come next
  to the SRAMs' inputs among the worst hold paths at FF (``u_monitor.monitor_error[4]_reg`` into
  error engine 2's ``update_bin[4]_reg``, +8.2 ps). One of the new cells
  (``hold_eco_88223``, HB3xp67) stands on the eye bank's SRAM address ``addr_in[2]``, where
  ``u_hist_eye.window_count[14]_reg`` (clocked at 591.7 ps) into SRAM bank 1 (clocked at 505.7 ps)
  then misses setup by 19.2 ps at SS. The branch also loads tile 14's and 15's trunk net, and the
  tile pins spread 20.2 ps at FF against 12.2 ps.

Decision
--------

Both options stay off in the flow. The tap chain's option is not needed on the routed design,
where the flavour stage's SLVT chain already scales within 1.6% of the tile's path. The branch
helps the monitor's hold but moves the crossing onto the histograms' inputs and the SRAMs, whose
hold cells then cost setup; taking it further needs the monitor's capture registers and their
loads on the same branch, or a retiming stage between them, which is not built. The hold stage's
own report, with the copy of commit 0e432c7, read setup -11.6 ps and hold -31.0 ps where the final
report read -19.2 and +6.4 ps: it no longer carries stale parasitics for the changed nets, but the
global-route estimate on them is still far from the extraction, so the final report and sign-off
remain the only figures that decide.
