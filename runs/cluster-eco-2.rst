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
