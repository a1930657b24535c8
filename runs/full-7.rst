Run full-7: the ring host's response fields, the tile's final report and a shorter tap chain
=============================================================================================

Run full-7 rebuilt both levels from an empty build folder after two changes: the ring host now
clears ``ring_rsp_rdata`` and ``ring_rsp_error`` while its registered ring reset is asserted, as it
clears ``ring_rsp_valid`` (commit ab4dafe), and the tile's final stage report reads the SDC's 5%
derate, which the trim stage had set to 1.0 before it (same commit). It started at 22:00 as one
``make -j 2 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of main at ab4dafe, with the locked
limits beside the clone. At 22:11, before any stage read them, the clone took the cluster bench's
new checks (03ad2da) and document changes, which no flow stage reads. At 01:25 the run was stopped
in the cluster's hold stage because the flavour stage had left setup at -24.3 ps (below); the clone
took the flavour stage's new chain step (a3123c5, 9050842) and the same ``make`` command took up
again at 01:44 from the flavour stage, every earlier stage's inputs being unchanged.

Ring host and bench
-------------------

The cluster bench now checks ``ring_rsp_rdata`` and ``ring_rsp_error`` in every ``clk_ring`` cycle
without ``ring_rsp_valid``, from the second edge of the power-up reset on, where it had skipped three
edges after each host reset. Run ``test=host_reset`` also sweeps a 2 ns host reset pulse, alone and
with the core reset, across a read of tile 8's ``LOCK`` in steps of 1 ns (72 offsets of each).
``signoff run signoff/cdr_cluster.toml --only bench`` on a copy with the RTL before the mend::

    FAIL  bench        15 of 16 items passed, 74 s
            fail run/test=host_reset: BENCH FAIL host_reset: 55 mismatches, after: MISMATCH host_reset
            edge 2135 ring 214: ring_rsp_error 1, ring_rsp_rdata 00000000 without ring_rsp_valid

and with the mend, 16 of 16. The bench's ``test=core_reset`` run, started from random power-up
states (``+verilator+rand+reset+2``, seeds 1 to 36) on the sign-off's own build, failed in 4 of 36
states before the mend, at ring edge 2 (``ring_rsp_error 1 ... without ring_rsp_valid``), and in
none after it. ``lock,design,bench,coverage,mutants`` of the cluster at 03ad2da passed in a separate
folder (mutants 757 s).

Tile
----

SIGNOFF PASS, 27 checks, lock compared, at 23:34, with full-6's figures: setup +25.9 ps at SS, hold
+9.0 ps at FF, 2,373.3 um2 of cells, 58.54% utilization, 11.15 mW. The tile's layout does not change
with this run's commits. Its final stage report now carries the derate; on the same database with
the derate set to 1.0, as the stage had done before, it reads:

==============================  ==============  ==============
``6_final`` summary             derate 1.0      SDC's derate
==============================  ==============  ==============
setup WNS at SS, ps             +57.3           +25.0
hold WNS at FF, ps              +15.2           +10.2
hold WNS at SS, ps              +40.8           +33.0
==============================  ==============  ==============

Stage times: synthesis to placement 3.5 minutes, tree 1.3, detailed route 45.1 (6 threads), fill
and flavours 2.4, final stage with the trim 29.2 (4 threads). The views that the cluster's flow
reads were ready at 22:54.

Cluster flow and the tap chain
------------------------------

The cluster's synthesis started at 22:54. The tree stage read setup -43.9 ps before repair and
global route -4.2 ps and hold +5.5 ps after repair, with no overflow; detailed route ended with 0
violations. The flavour stage then made all five buffers of the tap's delay chain SLVT and 72 logic
cells SLVT, and still read::

    chain: 5 of 5 buffers to SL
    setup by flavour: 72 cells to SLVT; setup -24.3 ps at SS, hold -15.0 ps at FF

All twelve worst setup paths at SS end at tile 0's ``bus_in_data`` pins, with no cell between the
port and the pin: the port's 550 ps budget counts from the top registers' mean arrival (604.2 ps on
this extraction) and tile 0's ``clk_core`` pin is reached at 302.2 ps. The tree stage had balanced
the chain on its estimate (``balance at ss: 5 delay buffers, 126.5 ps for 127.1 ps``), and on the
extraction the top registers are too late for the tiles. The flavour stage could only choose the
chain's flavours. It now also tries the chain without 1 to 5 of its buffers from the tap's end,
under the same rule as the flavours (the larger of the smaller of setup at SS and hold at FF on
paths to and from tile pins), and takes them out; the hold stage routes the net that then reaches
the tap. On this run's flavour database, with the chain's flavours chosen and the removed buffers' net
keeping its old parasitics (the buffers stand beside the tap)::

    chain without 1 buffers: setup -3.2 ps at SS, hold -1.1 ps at FF
    chain without 2 buffers: setup 18.5 ps at SS, hold 12.8 ps at FF
    chain without 3 buffers: setup 40.2 ps at SS, hold 4.5 ps at FF
    chain without 4 buffers: setup 62.0 ps at SS, hold -8.1 ps at FF
    chain without 5 buffers: setup 85.7 ps at SS, hold -23.0 ps at FF
    chain: 2 of 5 buffers taken out
    setup by flavour: 72 cells to SLVT; setup 5.8 ps at SS, hold -5.1 ps at FF

The first version of the step stopped on a scratch copy with ODB-0372 (a buffer's input net still
marked dont-touch when the buffer was removed) and was mended before the run took it up
(9050842). The hold stage then put in 33 delay cells, routed the 90 changed nets, the chain's net
to the tap among them, with 0 violations left, and the final report, extracted afresh, read:

==============================================  ============  ============
figure, final report                            full-6        full-7
==============================================  ============  ============
setup at SS, ps                                 +5.9          +2.0
hold at FF, ps                                  +8.5          +9.9
hold at SS, ps                                  +28.8         +26.1
top registers' mean at SS / FF, ps              531.4/348.3   484.0/313.8
tiles from the top's mean at SS / FF, ps        -45.9/-25.3   +1.0/+9.3
tile pin spread at SS / FF, ps                  10.9/12.2     11.2/14.9
delay cells of the hold stage                   79            33
==============================================  ============  ============

==================================  ==============  =============================================
cluster stage                       minutes         figures
==================================  ==============  =============================================
synthesis to placement              10
tree (6 threads)                    23.5            setup -43.9 ps, hold +8.1 ps
global route (6 threads)            16.8            setup -4.2 ps, hold +5.5 ps, 0 overflow
detailed route and extraction       49.6            0 violations
(14 threads)
flavours (6 threads), second run    30.8            2 chain buffers out, setup +5.8 ps, hold
                                                    -5.1 ps
hold (14 threads)                   44.9            33 delay cells, 90 nets routed again,
                                                    0 violations
final report, GDS and views         about 3         setup +2.0 ps at SS, hold +9.9 ps at FF
==================================  ==============  =============================================

Sign-off
--------

The cluster's sign-off (signoff 1.6d, -j 14, 03:04 to 04:12) gave SIGNOFF OPEN with 28 checks
passed and the lock compared. Only the port-buffer item of the electrical check is open: tried
again, it still counts the 10,914 ports wired straight to tile pins, so the 'tool:' row stays and
``scripts/check_tile_port_buffers.py`` passes in its place. Its four sessions that audit the flat
exceptions and constraints took 67 minutes, against about 45 in full-6.

==================================  ==================  ==================
figure, cluster sign-off            full-6              full-7
==================================  ==================  ==================
setup at SS                         +5.9 ps             +2.0 ps (eye SRAM
                                                        bank 0 addr_in[3])
hold at FF, TT, SS                  +8.5, +19.1,        +2.9, +17.2,
                                    +28.8 ps            +26.1 ps
slew, worst pin                     284 ps              283 ps
capacitance, worst pin              12.0 fF             12.1 fF
register clock-pin slew at TT       42.3 ps             42.4 ps
port skew, clk_ring in func         13.7 ps             5.1 ps
port skew, clk_core in shift        77.8 ps             61.5 ps
routing, LVS, drc                   PASS                PASS (0 of 26,227
                                                        nets open, 258
                                                        rules)
IR drop, VDD and VSS                0.95%, 1.10%        0.94%, 1.03%
power, bench workload               214.1 mW            214.0 mW
cell area, top                      1,296.9 um2         1,296.3 um2
synthesis cells, top                6,215               6,248
==================================  ==================  ==================

The hold at FF of +2.9 ps is on tile 0's ``bus_in_data[214]``, since the tiles are now clocked
after the top registers' mean. Both sign-offs wrote runs/signoff.csv; the tile's rows are
unchanged, and the cluster's change as in the table.

Checks
------

``make handoff`` collected both levels, and the project's checks then ran four at a time:

==================================  ==============================================================
check                               full-7
==================================  ==============================================================
scan shift                          cluster 10 chains, 28,521 flops; tile 8 chains, 1,721 flops
four-state reset                    RTL of both levels, routed tile and routed cluster
SLVT share                          4.26% top, 1.51% tile
slice sites                         1,623 registers, none beyond 1.0 um
channels                            every cluster database, widest 2.43 um
skew between tiles                  pins 11.2 ps apart at SS, 14.9 ps at FF, no tile beyond 20 ps
tile port buffers                   10,914 straight ports, no tile pin without its buffer
func-mode scan exception            10 scan inputs reach 10 flops with SI unselected
flat timing, sign-off budgets       setup +2.0 ps at SS; hold FAIL, -10.2 ps at FF
flat timing, mean measured again    setup +2.0 ps at SS, hold +0.8 ps at FF
==================================  ==============================================================

Flat timing with the sign-off's budgets fails at FF on the DSP inputs of tile 15::

    Startpoint: dsp_sample[7724] (input port clocked by clk_core)
    Endpoint: g_lane[15].u_tile/g_symbol[5].u_slice.capture_sample_q[4]_reg
     292.1  292.1   clock network delay (propagated)
      27.9  323.5 v g_lane[15].u_tile/hold3781/Y (HB2xp67_ASAP7_75t_R)
      48.1  371.6 v g_lane[15].u_tile/port_buffer_dsp_sample_44_/Y (HB4xp67_ASAP7_75t_R)
     369.8  369.8   clock network delay (propagated)
             -10.2   slack (VIOLATED)

The two chain buffers that the flavour stage took out moved the top registers' mean 47 ps earlier
at SS and the tiles from 45.9 ps before it to 1.0 ps after it; tile 15 is also 9.2 ps later than
the tiles' mean at FF. The stage's rule reads hold on the tile's views, which carry no derate
inside the tile, so it read +16.9 ps on the paths into tiles where flat timing reads -10.2 ps.
With one buffer out, tile 0's bus inputs read -3.2 ps of setup on the same database, so no length
of the chain alone meets both; the tiles' pins, 14.9 ps apart at FF, would have to come closer, or
the rule would have to read the tiles' DSP inputs flat. The miss stands in signoff/pending.

Time
----

From 22:00 to 04:34, with the cluster's flow stopped at 01:25 and taken up again at 01:44. The
tile's sign-off ended at 23:34 and the cluster's at 04:12, and ``make`` ended with rc=2 because
``check_flat_timing`` failed.

Not done
--------

The cluster stays SIGNOFF OPEN on the port-buffer item, a fault of the check, and the project's
flat timing check fails at FF by 10.2 ps, so the cluster is further from sign-off than in full-6.
The first flavour stage's hold and final stages were stopped and give no figure.
