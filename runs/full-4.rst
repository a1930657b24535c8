Run full-4: the cluster's clock structure in the tree stage, routed once
=========================================================================

Run full-4 started from an empty build folder on a new machine. The tile ran at commit 7fdc76b
(``make signoff_tile SIGNOFF_FLAGS=--record``, 17:29 to 18:40); no tile input has changed since. The
cluster ran on the tile's views from before its trim, at commit 9f1fe10 up to global route and at
2395f52 from detailed route on (``make -j 2 signoff SIGNOFF_FLAGS=--record``, from 19:35; the later
commit changes only the cluster sign-off's thread count). Two earlier starts of the tree stage were
stopped (below). The build clone had the locked limits beside it, so the lock was compared.

Tile
----

SIGNOFF PASS with 27 checks passed, lock included, and every figure equal to full-2's and full-3's:
setup +25.9 ps at SS, hold +9.0 ps at FF, 2,373.3 um2, 58.54%, 11.15 mW, IR drop 0.55%. The tile's
rows of runs/signoff.csv came out unchanged. Stage times: synthesis to placement 3.1 minutes, tree
1.2, detailed route 33.5 (6 threads), fill, extraction and flavours 1.9, trim 22.4 (4 threads),
sign-off 7.2 minutes (-j 8). The views that the cluster's flow reads were ready 39 minutes after
the start.

What changed in the cluster's flow
----------------------------------

Until this run the cluster's clock fixes lived in an ECO stage that ran after detailed routing: it
set the trunk's spacing rule, cut the leaf nets into groups, rebalanced the tap's chain and the port
registers, repaired, and then removed every signal wire and routed the whole cluster a second time
(67.7 minutes in run full-1). Commit 6d04942 moves these into the tree stage and removes the ECO
stage:

- The trunk's nets (``clk_trunk_*`` and ``clk_core``, 26 nets) take the rule ``clk_trunk_rule``,
  twice the spacing on M4 to M7, before the first global route.
- Each leaf net of the register trees is cut into groups at most 50 um long along the strip, a
  group beyond 30 um of its leaf buffer getting a copy of that buffer on the same input net.
- The tap's delay chain is sized against the tiles on the placement estimate, aiming at -20 ps
  at SS and +7 ps at FF (the routed targets of full-2's ECO, -30 and 0 ps, less the shift from
  estimate to global route seen before).
- The port registers are brought towards the mean at SS.
- Detailed routing writes its database and then its extraction (``5_3_fill.spef``), and the flavour
  and hold stages read that extraction. The hold stage routes only the changed nets, as before.

``make signoff`` now starts the cluster's flow as soon as the tile's views from before its trim
exist (commit 6d04942), runs the project's checks four at a time, and gives the cluster's sign-off
14 cores (commit 2395f52).

Tree stage
----------

The first start of the new tree stage timed each trial edit of the port registers' clock with a
fresh placement estimate, and each trial then timed the whole cluster again: one register took
about 25 minutes, and the run was stopped. Without the fresh estimate (commit 393ab54) a trial
still timed the whole cluster again after every edit of the clock network, over seven minutes a
trial, and that start was stopped too. Commit 9f1fe10 foretells each choice from one timing: a
late register's arrival through a copy of its leaf buffer on an ancestor net is its arrival now less
the tree's delay from that net to the leaf's input, and an early register gets as many delay
buffers as the gap holds at the chain's mean step. The stage then took 28.2 minutes at 6 threads::

    trunk nets on the wide-spacing rule: 26
    leaf nets 79, leaf buffers added: 36, leaf buffers left without load and removed: 1
    balance at ss: 5 delay buffers, 126.5 ps for 123.5 ps
    balance at ff: 5 delay buffers, 72.6 ps for 68.6 ps
    port registers of clk_core: 2
    port register u_monitor.monitor_error\[7\]_reg: 679.5 ps at SS, mean 607.0 ps, clk_port_leaf_0 from net6366, about 624.1 ps
    port register u_reset_tree.leaf_n\[0\]_reg: 627.5 ps at SS, mean 607.0 ps, clk_port_leaf_1 from net6374, about 604.8 ps
    port register u_monitor.monitor_error\[7\]_reg after the change: 675.6 ps at SS, 446.2 ps at FF
    port register u_reset_tree.leaf_n\[0\]_reg after the change: 629.7 ps at SS, 401.4 ps at FF
    mirroring: 265 clock-tree cells held in place, 0 turned back

The foretelling missed: the two registers moved by -3.9 and +2.2 ps where it expected -55 and
-23 ps, since it leaves out the new wire from the ancestor net's driver to the register and the
load that the copy adds to that net. Both are the ends of scan chain 8, whose ports are false in
``func`` and held to 500 ps in ``shift``, so the miss decides nothing at sign-off, but the port
registers' balance does not work as written.

Tree stage run twice (cts-repeat-2)
-----------------------------------

The tree stage ran a second time on this run's placement (``3_place.odb`` copied to a second
clone of commit 2395f52, whose tree stage, settings and constraints equal 9f1fe10's; same command, 6 threads, the same tile
views) while the flavour stage ran. It again held 265 tree cells and turned none back, and the DEF
written from both ``4_cts.odb`` files is byte for byte the same, as are the stage's summary reports.
The stage now repeats exactly at a fixed thread count.

Global and detailed route
-------------------------

==============================================  ============  ============  ============
figure, cluster stage reports (SS and FF in     tree          global route  full-3,
one session, flow constraints)                  (4_cts)       (5_2)         global route
==============================================  ============  ============  ============
setup at SS, ps                                 -22.3         -3.2          -8.5
setup TNS at SS, ps                             -29.5         -10.1         -31.6
hold at FF, ps                                  +0.9          -25.8         -30.0
tile pin spread at SS, ps                       0.2           2.9
tiles' registers from the top's mean, SS, ps    -23.6         -27.2
tiles' registers from the top's mean, FF, ps    +1.7          +1.0
global route overflow                                         0             0
==============================================  ============  ============  ============

The setup misses are top to top (``u_ring_ctrl`` request synchroniser and ``rst_core_n`` into the
ring reset synchroniser at the tree). Every hold miss at global route is a port wired straight to
a tile pin (``bus_in_data`` into tile 0, ``dsp_valid`` into tile 14), whose nets are kept from
repair. Global route took 12.0 minutes and used 7.8% of the routing resources, M3 the most at
19.1%. Detailed routing took 28.7 minutes at 14 threads and left no violation.

Interface paths on the routed extraction
----------------------------------------

``make cluster_interface_report INTERFACE_DB=5_3_fill.odb INTERFACE_SPEF=build/cdr_cluster/5_3_fill.spef``
(``flow/cluster/interface_report.tcl``, SS and FF in one session) on the routed database before the
flavour and hold stages. No interface path gets a reconvergence credit: the launch and capture
clock paths share only the ``clk_core`` port. The derate's share is found from the derated clock
latencies in the report (5% of a late path is 0.05/1.05 of its derated delay, of an early one
0.05/0.95):

======  =====  ==============================================  =========  ===========  ===========  ==============
corner  check  path                                            slack, ps  launch       capture      derate on the
                                                                          clock, ps    clock, ps    clock paths, ps
======  =====  ==============================================  =========  ===========  ===========  ==============
SS      setup  port ``bus_in_data[69]`` to tile 0              -5.9       570.5 (the   286.9 (tile  42.3
               (budget at the reference register)                         reference)   0's pin)
FF      hold   port ``dsp_sample[8191]`` to tile 15            +6.1
FF      hold   tile 15 ``mon_out_decision[1]`` to              0.0        220.4 (tile  434.6        32.3, and
               ``u_monitor.monitor_decision[1]_reg``                      15's pin)                 the tile's own
                                                                                                    tree inside
                                                                                                    the arc
======  =====  ==============================================  =========  ===========  ===========  ==============

Both worst misses are smaller than the derate on their separate clock paths, as in run
cluster-clock-1. The monitor's capture register sits about 38 ps after the top's mean at FF (434.6
against 396.2 ps at global route), behind a repair buffer (``max_length6367``, 38.9 ps) and the leaf copy
``clk_leaf_split_23`` (82.1 ps), so a copy of tile 15's tree on its trunk net would both share
about 200 ps of trunk and remove that lateness. That change has not been made.

Routed stages
-------------

The flavour stage on the routed extraction narrowed the tile pins' spread from 33.1 to 12.2 ps with
five trunk swaps and read the interface at SS and FF for each chain flavour::

    chain all L: setup 10.4 ps at SS, hold -5.9 ps at FF
    chain 4 SL: setup 26.5 ps at SS, hold -1.9 ps at FF
    chain: 5 of 5 buffers to SL
    setup round 0: 3 paths miss at SS, 26 cells to SLVT
    setup by flavour: 26 cells to SLVT; setup 5.9 ps at SS, hold -12.3 ps at FF

A faster chain helps both sides here, since the worst interface paths at FF are tile outputs into
the top's monitor registers, which a faster chain clocks earlier. The stage took 21.6 minutes
at 6 threads.

The first start of the hold stage stopped at once: it times TT too and reads the tile's TT view
from before the trim, which the tile's flow had never written, since every earlier run had taken the
stage over in a folder that held one. Commit 2066136 adds the TT view to ``make flow_views`` and
names it among the stage's inputs. On the routed extraction the stage then read::

    design rules on the extraction: 0 slew and 0 capacitance violations before repair, 0 and 0 after
    hold round 0: 78 inputs short of 10 ps, worst -12.3 ps
    hold round 1: 1 inputs short of 10 ps, worst 6.5 ps
    hold round 2: no inputs short of 10 ps
    hold: 79 delay cells; setup 5.9 ps at SS, hold 8.4 ps at FF, 19.1 ps at TT, 28.8 ps at SS

The changed nets alone were routed again: the router's first pass still went over the whole die, and
the stage ended with no violation (``6_4_route: 0 routing violations left``) after 32.4 minutes at
14 threads, against 66 minutes for the same stage in run full-1.

Final database
--------------

The flow's final report reads the extraction of the final database (``6_final``, SS and FF in one
session, flow constraints), beside full-1's, the last final database of the flow with the ECO stage:

==================================  =============  =============
figure, flow's final report         full-4         full-1
==================================  =============  =============
setup WNS at SS                     +5.9 ps        +0.1 ps
hold WNS at FF                      +8.5 ps        +2.9 ps
hold WNS at SS                      +28.8 ps       +27.3 ps
max slew and capacitance            0 and 0        2 and 0
tiles' registers from the top's     -45.9 ps SS,   -46.0 ps SS,
mean                                -25.3 ps FF    -25.7 ps FF
tile pin spread                     10.9 ps SS,
                                    12.2 ps FF
top to tile, setup at SS            +30.1 ps
top cell area with taps             1,624.8 um2
==================================  =============  =============

The tiles' offsets from the top's mean came out where full-1's had, so the tree stage's targets of
-20 and +7 ps on the placement estimate stand for the routed -30 and 0 ps that the ECO stage used
to aim at, with the tiles a further 15 to 25 ps earlier once routed.

Flow time
---------

The cluster's flow, from the tile's views to the final database, GDS and views, took 132 minutes
of stage time here: synthesis to placement 6.1, tree 28.2, global route 12.0, detailed route and
extraction 28.7, flavours 21.6, hold 32.4, final report, GDS and views about 3. With the tile's
views ready 39 minutes after the start, a run from an empty folder reaches the cluster's sign-off
after about 2 hours 51 minutes, against about 5 hours 20 minutes with run full-1's stage times,
the ECO stage's second route and the cluster waiting for the tile's trim.

Sign-off
--------

The cluster's sign-off (signoff 1.6d, -j 14, started at 21:17, about 64 minutes) gave SIGNOFF OPEN with 28
checks passed, the lock compared; only the port-buffer item is open, counting the same 10,914 ports
wired straight to tile pins as in full-2 (the 'tool:' row stays, and
``scripts/check_tile_port_buffers.py`` passes in its place). The run wrote runs/signoff.csv:

==================================  ============  ============
figure, cluster sign-off            full-4        full-2
==================================  ============  ============
setup at SS                         +5.9 ps       +3.6 ps
hold at FF, TT, SS                  +8.5, +19.1,  +2.8, +19.0,
                                    +28.8 ps      +27.3 ps
slew, worst pin                     284 ps        265 ps
capacitance, worst pin              12.0 fF       11.4 fF
register clock-pin slew at TT       42.3 ps       41.5 ps
port skew, clk_ring in func         13.7 ps       9.5 ps
port skew, clk_core in shift        77.8 ps       99.1 ps
routing, LVS, drc                   PASS          PASS
IR drop, VDD and VSS                0.95%, 1.10%  0.97%, 1.12%
power, bench workload               214.1 mW      214.1 mW
cell area, top                      1,296.9 um2   1,316.5 um2
wire length                         191,456 um    191,216 um
==================================  ============  ============

The timing audits of ``func`` and ``shift`` at SS, one thread each, set the run's length: the clocks,
exceptions, constraints and SDC checks that wait for them ended after 3,818 to 3,836 s, while drc
ended after 1,367 s and mutants after 894 s.

Hand-off and checks
-------------------

``make handoff`` collected both levels (25 lines of manifest). The project's checks ran four at a
time after the sign-offs and all passed:

==================================  ==============================================================
check                               full-4
==================================  ==============================================================
scan shift                          cluster 10 chains, 28,521 flops; tile 8 chains, 1,721 flops
four-state reset                    RTL of both levels, routed tile and routed cluster
SLVT share                          3.32% top, 1.51% tile
slice sites                         1,623 registers, none beyond 1.0 um
channels                            widest 2.430 um, every cluster database
skew between tiles                  pins 10.9 ps apart at SS, 12.2 ps at FF, no tile beyond 20 ps
tile port buffers                   10,914 straight ports, no tile pin without its buffer
func-mode scan exception            10 scan inputs reach 10 flops with SI unselected
flat timing, sign-off budgets       setup +2.2 ps at SS, hold +5.0 ps at FF
flat timing, mean measured again    setup +5.9 ps at SS, hold +1.9 ps at FF
==================================  ==============================================================

Not done
--------

The run is not the single ``make signoff`` on a clean checkout that the work asks for, since the
cluster's flow changed during it (commits 393ab54, 9f1fe10, 2395f52, 2066136) and the tile ran under
the earlier make rules. The top's tile-facing registers are still clocked from the tap, the tap's
chain does not track the trunk between corners, and the port registers' balance misses.
