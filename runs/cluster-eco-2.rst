Cluster ECO: the flavour stage without extraction, hold on the extraction, scan ports in func
=============================================================================================

The starting point is the ECO database of run cluster-eco-3 (``6_1_eco.odb``, commit 9000c99),
routed with no marker. Its sign-off runs cluster-final-3 and -4 had left three groups of misses:
hold at every corner, the port skew of scan chain 8's two ends in func, and routing, LVS and drc,
which failed because the old flavour stage extracted the database before writing it and so dropped
the router's 14,410 patch wires.

Flavour stage again (run cluster-eco-4)
---------------------------------------

The flavour stage (commit b36c027, output renamed to ``6_2_flavour.odb`` in b9dff18) now reads the
ECO stage's extraction, written from ``6_1_eco.odb`` in a session of its own, instead of extracting.
It took the same steps as in cluster-final-3, since its inputs were the same::

    tile pins spread 32.0 ps before the trunk swaps
    trunk: clk_trunk_0_3 to R, tile pins spread 16.5 ps
    chain 5 SL: setup 39.3 ps at SS, hold -34.9 ps at FF
    chain: 5 of 5 buffers to SL
    setup by flavour: 124 cells to SLVT; setup 1.9 ps at SS, hold -34.9 ps at FF

Hold on the extraction (run cluster-hold-1)
-------------------------------------------

A new stage (``flow/cluster/eco_hold.tcl``, ``make cluster_eco_hold``) reads the flavour stage's
database with the ECO stage's extraction at SS, TT and FF, puts delay cells in front of the inputs
that miss the 10 ps hold margin, legalizes only the new cells, routes the changed nets globally
and then in detail with every other wire in place, fills, and writes ``6_final`` before any
extraction.

Two trials with the resizer's ``repair_timing -hold`` were stopped. The resizer legalizes after
each pass. In the first trial each legalization moved all 9,561 cells of the top, and a pass took
about four minutes; with the placed cells locked, a pass moved one cell and still took three
minutes, since the whole cluster was timed again, so 127 endpoints would have taken hours. The
stage now inserts the kit's hold cells by script: in each round every register, SRAM or tile
input short of the margin at any corner gets one cell, HB1 to HB4 by the shortfall, where the
setup slack at SS leaves room for 2.1 times its FF delay::

    hold round 0: 127 inputs short of 10 ps, worst -34.9 ps
    hold round 1: 33 inputs short of 10 ps
    hold round 2: 1 inputs short of 10 ps
    hold round 3: 0 inputs short of 10 ps
    hold: 161 delay cells; setup 1.9 ps at SS, hold 10.0 ps at FF, 18.3 ps at TT, 32.0 ps at SS
    6_3_hold: 161 new or resized cells to legalise
    6_3_hold: 288 nets changed

After legalization and global routing, with the changed nets estimated, the stage report read
hold -1.1 ps at FF (1.7 ps in all) and +24.6 ps at SS, setup +1.9 ps at SS.

Scan ports in func
------------------

The two port registers that missed the port skew in func are the ends of scan chain 8. In func
the scan ports carry no data, so their paths are now false in func only (constraints of the
cluster, section Exceptions of the constraints document). ``scripts/check_scan_ports.tcl`` grounds
the exception on the routed netlists of both levels: every endpoint of each scan input is an SI
pin of an SDFH whose SE simulates to 0 in func, and whose Liberty next state with SE at 0 does not
depend on SI::

    SDFHx1_ASAP7_75t_L next state with SE at 0: (!D * !SE) + (!D * !SI) + (SE * !SI)
    check_scan_ports: PASS, 10 scan inputs reach 10 flops, each with SE at 0 and a next state that ignores SI, in cdr_cluster_func.sdc

With the shift constraints the check fails on all ten inputs (``SE is '1' in this mode``), which
``make checks_refused`` requires. The early sign-off of the synthesized cluster passes with the
exception (``exceptions`` 3 of 3, 703 s).

The router took up the 288 changed nets with every other wire in place, at 14 threads beside the
tile's run. Its first pass went over the whole die (33.5 minutes), and three more cleared the
markers, 62 minutes in all::

    [INFO DRT-0199]   Number of violations = 287.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 0.

The final report (``make cluster_final``) extracts the written database in a session of its own and
reads it at SS and FF with the flow's constraints::

    setup wns at ss, ps                             8.6
    hold wns at ff, ps                              9.3
    hold wns at ss, ps                             31.9
    tile pin spread at ss, ps                      15.2
    tile pin spread at ff, ps                      17.2

==========================================  ===============  ===============  ================
item                                        cluster-final-3  cluster-eco-4    cluster-hold-1
                                            (sign-off)       (flavour stage)  (final report)
==========================================  ===============  ===============  ================
setup at SS, ps                             +1.9             +1.9             +8.6
hold at FF, ps                              -34.9            -34.9            +9.3
hold at SS, ps                              -4.8             -4.8             +31.9
top cell area, um2                                                            1,307.7
hold cells added                                                              161
router markers                              9,675 (cf-4)     0                0
==========================================  ===============  ===============  ================

The spread of the tiles' clock pins and the top's mean arrival stayed as they were (492.5 ps at SS,
322.0 ps at FF), since no clock net changed.

Sign-off (run cluster-final-5)
------------------------------

``make cluster_final cluster_gds cluster_top_views cluster_routed_image``, then ``signoff run
signoff/cdr_cluster.toml -j 10 --record`` at commit a1c8217 (72 minutes). A first start at cd86bc4
was stopped after its crossings check had failed::

    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to
    g_lane[0].u_tile.scan_in[7] (clk_core)

Once false in func, the scan inputs of chains 0 to 7, which reach tile 0's pins with no register
of the cluster's, were taken as asynchronous inputs. They are listed as a static crossing in func
with the exception as the reason. The second run::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        39 of 39 items passed
    OPEN  electrical   12 of 13 items passed
    PASS  crossings    8 of 8 items passed
    SIGNOFF OPEN cdr_cluster (not signed off): 28 passed; open: electrical

=========================================  =====================  ===========================
item                                       cluster-final-3/-4     cluster-final-5
=========================================  =====================  ===========================
setup at SS, ps                            +1.9                   +8.6
hold at FF, TT and SS, ps                  -34.9, -17.2, -4.8     +7.6, +18.3, +31.9
port skew of clk_core in func, ps          96.3 (OpenSTA)         no port register at the top
port skew of clk_core in shift, ps                                96.3 (limit 500)
register clock-pin slew at TT, ps          under 60 (OpenSTA)     46.3
routing, LVS, drc                          FAIL, FAIL, FAIL       PASS, PASS, PASS
IR drop VDD and VSS                                               0.91%, 0.99%
power at the workload, mW                                         221.1
=========================================  =====================  ===========================

The port-buffer item still counts the 10,914 ports wired straight to tile pins, so its 'tool:' row
stays, and ``scripts/check_tile_port_buffers.py`` passes in its place.

Own checks on this database with the tile of tile-final-1: scan shift through all 10 chains (28,521
flops), four-state reset, SLVT share 4.39%, channels 2.43 um, skew between tiles 15.2 ps at SS and
17.2 ps at FF, the tiles' port buffers, and ``check_scan_ports`` pass; ``make checks_refused`` passes.
Flat timing of both levels passes setup (+8.6 ps at SS) and fails hold at FF::

    Startpoint: dsp_tap1_sign[13] (input port clocked by clk_core)
    Endpoint: g_lane[13].u_tile/capture_tap1_q_reg
      41.3  344.8 v g_lane[13].u_tile/hold3744/Y (HB4xp67_ASAP7_75t_L)
      14.7  359.4 v g_lane[13].u_tile/port_buffer_dsp_tap1_sign/Y (BUFx2_ASAP7_75t_L)
            -7.1   slack (VIOLATED)

Three such inputs miss (tiles 13, 12 and 1, -7.1, -2.0 and -2.0 ps). Their nets run from the port to
the tile pin with no cell of the cluster's, so their hold rests on the tile's own margin and on the
trunk, which clocks tiles 12 and 13 7.8 and 11.9 ps after the tiles' mean at FF. Flat timing with the
tile of tile-final-2, whose DSP inputs carry a slower port cell, has not been run, since the cluster
has not been built with it.
