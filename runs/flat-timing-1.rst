Flat timing against the tile's views
====================================

Run flat-timing-1 read the release databases (cluster-final-6 with tile-final-4, commit 3d5e556)
again in OpenSTA, one corner a session and one thread: both final netlists and the sign-off's
extraction of each level, the tile's once for each of the 16 instances, with the 5% derates and the
specification's uncertainty. It also timed the same paths with the tiles as their Liberty views, as
the cluster's sign-off times them, and wrote the tile's SS view twice. It asked why flat timing
missed hold at FF by 6.1 ps while the cluster's sign-off passed. It ran
``scripts/check_flat_timing.tcl`` as changed below, and short sessions that printed the paths below
with ``report_checks -format full_clock_expanded``.

Where the budgets refer
-----------------------

Every port budget of the cluster refers to the register nearest the mean arrival of ``clk_core``
(``at_mean_arrival``). The cluster's sign-off sees each tile as a block, so its mean counts the top's
registers only; the resolved constraints name ``u_hist_eye.response_data[28]_reg/CLK`` at SS and
``u_reset_tree.quarter_n[1]_reg/CLK`` at FF. Measured again in the flat netlist, the mean counts the
tiles' 27,536 registers as well, and the reference fell inside tile 12. The earlier flat check used
that second reference, and its FF miss runs from it::

   165.9 ^ clk_trunk_12_15/Y (BUFx12f_ASAP7_75t_SL)          launch clock, early
   305.1 ^ g_lane[12].u_tile/g_symbol[41].u_slice.slice_sign_q_reg/CLK
   374.5   data arrival time (dsp_sample[8191] into g_lane[15])
   189.9 ^ clk_trunk_12_15/Y (BUFx12f_ASAP7_75t_SL)          capture clock, late
   368.8 ^ g_lane[15].u_tile/g_symbol[63].u_slice.capture_sample_q[7]_reg/CLK
     0.0   clock reconvergence pessimism
    -6.1   slack (VIOLATED)

The two clock paths share the trunk down to ``clk_trunk_12_15``, read 24.0 ps apart at its output
(early at launch, late at capture), and OpenSTA gives a path from a port no reconvergence credit
against the reference pin's clock path. On the same run, a register-to-register path got -3.2 ps of
credit.

With the resolved references of the cluster's sign-off, the same flat netlists read:

==========  =========================  ======================================================
corner      worst slack                path
==========  =========================  ======================================================
SS, setup   -6.1 ps (FAIL)             ``bus_in_data[69]`` into ``g_lane[0].u_tile/bus_out_data[69]_reg``;
                                       -6.0 ps on ``bus_in_data[18]``, -2.7 ps on ``bus_in_data[144]``
FF, hold    +4.9 ps (PASS)             top path ``u_ring_ctrl.u_master.access_wdata[29]_reg`` to
                                       ``down_data[0][29]_reg``, the sign-off's own worst;
                                       ``dsp_sample`` into tile 15 +14.6 ps, into tile 14 +15.0 ps
==========  =========================  ======================================================

The miss moves from FF hold to SS setup with the reference, so flat timing fails with either.

What the views leave out
------------------------

The same two paths with the tiles as their views (the cluster's netlist and extraction, the tile's
Liberty of the corner, the resolved constraints of the cluster's sign-off):

==================================  ===============  ==============  ===========
path                                through views    flat            gap
==================================  ===============  ==============  ===========
``bus_in_data[69]`` into tile 0,    +12.6 ps         -6.1 ps         18.7 ps
setup at SS
``dsp_sample`` into tile 15,        +29.5 ps         +14.6 ps        14.9 ps
hold at FF, worst pin
==================================  ===============  ==============  ===========

The tile's SS view was written twice from the routed tile, once with the views' 0.95 and 1.05
derates and once with both set to 1.0. The two files are byte-identical: ``write_timing_model``
writes undereated delays and ignores ``set_timing_derate``. The views therefore carry no on-chip
variation on the tile's own paths, and the cluster's sign-off, which reads them, times each tile
boundary path without it.

On the setup path the tile's share is 267.1 ps of data behind the pin (two hold cells and the port
buffer) and 174.1 ps of capture clock from the pin, so 5% of each accounts for about 20 ps of the
18.7 ps gap. On the hold path, 120 ps of capture clock and 68 ps of data account for about 9 ps of
the 14.9 ps gap; the rest has not been split. In flat timing the first clock buffer of tile 15 sees a
75.9 ps edge at FF after the trunk's last segment, where the view was written with an ideal edge at
the pin.

Both paths are port nets wired straight to a tile pin, with no cell of the cluster's, so only the
tile or the clock arrival at the tile can change them.

Clock offsets
-------------

The worst slack through the DSP and bus inputs of each tile, flat, with either reference:

========  ==========================  ==========================  ==========================  ==========================
tile      SS setup, sign-off ref.     FF hold, sign-off ref.      SS setup, flat mean         FF hold, flat mean
========  ==========================  ==========================  ==========================  ==========================
0         dsp +134.7, bus -6.1        dsp +24.8, bus +22.1        dsp +168.6, bus +27.8       dsp +4.2, bus +1.5
1         dsp +134.8                  dsp +24.7                   dsp +168.6                  dsp +4.1
7         dsp +130.0                  dsp +28.8                   dsp +163.9                  dsp +8.2
12        dsp +127.7                  dsp +22.2                   dsp +161.5                  dsp +1.6
14        dsp +131.7                  dsp +15.0                   dsp +165.5                  dsp -5.6
15        dsp +132.2                  dsp +14.6                   dsp +166.0                  dsp -6.1
========  ==========================  ==========================  ==========================  ==========================

On the bus path into tile 0 the two references lie 34.0 ps apart at SS and 20.6 ps at FF. As a
what-if, the trunk buffer of tiles 0 and 1 (``clk_trunk_0_1``) was given a derate of 1.56, which
clocks both tiles about 17 ps later at SS and 8 ps at FF. With the sign-off's references flat timing
then passed at both corners (SS +3.2 ps, FF +4.9 ps, the bus into tile 0 at +11.1 and +14.2 ps), and
the cluster's own timing through the views kept +29.9 ps at SS and +26.8 ps at FF on tile 0. The
same shift costs the flat mean's reading on tile 0 about as much at FF, where it has +1.5 ps, and for
tile 0 that reading carries almost no shared trunk (the two clock paths part at ``clk_trunk_0_15``).
No clock offset passes both readings, so the fix lies in the tile. The what-if changed no database.

Views with the tile's own derate
--------------------------------

``flow/views_ocv.tcl`` times every port of the routed tile against the clock edge at ``clk_core``,
with no reference register, once with the 5% derates and once without, and writes each port's
shift: how much the derate moves its setup or hold check, or its output delay. ``flow/liberty_ocv.py``
adds the shifts to the view (``make views_ocv``, in ``build/cdr_tile/views_ocv``). A view has one delay
table for each output, so the SS and TT views carry the late edge of each output and the FF view the
early edge. At SS the shifts were 13.0 to 29.4 ps on input setup (mean 16.6), 13.5 to 21.2 ps on
input hold, and 11.8 to 17.1 ps on the outputs' late delay; ``bus_in_data[69]`` moved by 20.2 ps.

The cluster was timed again through these views, as above, and set beside flat timing:

==============================  ============  ===========  ============
path                            views         views with   flat
                                              derate
==============================  ============  ===========  ============
bus into tile 0, SS setup       +12.6 ps      -7.6 ps      -6.1 ps
DSP into tile 0, SS setup       +154.0 ps     +131.9 ps    +134.7 ps
DSP into tile 15, SS setup      +149.7 ps     +127.7 ps    +132.2 ps
DSP into tile 0, FF hold        +38.8 ps      +29.7 ps     +24.8 ps
DSP into tile 15, FF hold       +29.5 ps      +20.5 ps     +14.6 ps
bus into tile 0, FF hold        +34.8 ps      +26.8 ps     +22.1 ps
==============================  ============  ===========  ============

The gap to flat timing falls from 14 to 19 ps to within 5 ps at SS and 6 ps at FF. The rest at FF is
not split; the clock edge at the tile's pin, ideal in the view and 75.9 ps at tile 15's first buffer
in flat timing, is the likely part. Through these views the cluster's own timing would miss setup at
SS by 7.6 ps on the bus into tile 0, as flat timing does.

Changes made
------------

* ``scripts/check_flat_timing.tcl`` now times both references, the sign-off's resolved constraints
  (``BUDGETS=signoff``, read from ``timing/func/CORNER/effective.sdc`` of the cluster's sign-off)
  and the mean measured again in the flat netlist (``BUDGETS=flat``), at SS and FF, and fails if any
  of the four fails. It refuses a sign-off folder without the resolved constraints
  (``checks_refused``). On the release databases: SS signoff -6.1 ps FAIL, FF signoff +4.9 ps PASS,
  SS flat +3.2 ps PASS, FF flat -6.1 ps FAIL.
* The integration manual says that the views carry no derate.
* ``make views_ocv`` writes the views with the tile's own derate. Neither the cluster's flow nor its
  sign-off reads them yet, since the cluster would have to close against them from synthesis on.

Not done
--------

No database was changed. The fixes that follow from the cause need a new tile and a new cluster:
the cluster's flow and sign-off reading the views with the tile's own derate, and margin in the tile
on its boundary paths, the bus into tile 0 first. The pass-through bus path carries two hold cells and
a ``BUFx2`` port buffer that drives 21.4 fF across the tile (267 ps at SS): the slice map fixes the
bus registers at the north edge (``bus_out_data[69]_reg`` at y = 90.45 um), 89 um from their input
pins at the south edge. A bus register nearer its input pin, or an earlier clock branch for the
boundary registers, is the likely way, since the tile must stay within one point of 58%
utilization.
