Run full-5: one make signoff from an empty build folder
=======================================================

Run full-5 is one ``make -j 2 signoff SIGNOFF_FLAGS=--record`` on a fresh clone of main at commit
92ddd1a, with an empty build folder and the locked limits beside the clone, so that the lock was
compared. It started at 23:12 and built both levels, the cluster's routed-database stages
included, both sign-offs, the hand-off and the project's checks, with no file changed and no
stage taken over from another folder. Every flow and sign-off input is the same as run full-4's,
whose cluster flow had changed while it ran; full-5 reproduces full-4's figures.

Trials of the cluster's tree stage (runs/cluster-clock-2.rst) ran beside it in another folder at
``nice -n 10``, so the stage times below are longer than full-4's.

Tile
----

SIGNOFF PASS, 27 checks passed, lock compared. The sign-off's report holds the same figures as
full-4's, apart from check times, the RTL simulation's time and the GDS file's checksum: setup
+25.9 ps at SS, hold +9.0 ps at FF, 2,373.3 um2 of cells, 58.54% utilization, 11.15 mW, IR drop
0.55%. Stage times: synthesis to placement 2.7 minutes, tree 1.1, detailed route 34.9 (6 threads),
fill and flavours 1.8, final stage with the trim 31.6 (4 threads), sign-off at -j 8. The views that
the cluster's flow reads were ready at 23:53, 41 minutes after the start.

Cluster flow
------------

The cluster's flow started at 23:54 on the tile's views from before its trim. Its stage reports
equal full-4's: the tree stage's summary and balance reports (``4_cts_summary.txt``,
``4_cts_balance.txt``), both global-route summaries, the hold stage's and the final report's
summaries are the same files, and ``6_final.spef`` differs only in its date line.

==================================  ==============  ==============
stage                               minutes         figures
==================================  ==============  ==============
synthesis to placement              14.1            
tree (6 threads)                    35.4            setup -22.3 ps, hold +0.9 ps
global route (6 threads)            9.3             setup -3.2 ps, hold -25.8 ps,
                                                    0 overflow
detailed route and extraction       27.4            0 violations
(14 threads)
flavours (6 threads)                19.6            setup +5.9 ps, hold -12.3 ps
hold (14 threads)                   34.3            79 delay cells, 169 nets
                                                    routed again, 0 violations
final report, GDS and views         about 4         setup +5.9 ps at SS, hold
                                                    +8.5 ps at FF, +28.8 ps at SS
==================================  ==============  ==============

The final report's tiles sit -45.9 ps (SS) and -25.3 ps (FF) from the top's mean, with the tile
pins 10.9 and 12.2 ps apart, as in full-4. The flow ended at 02:20, 3 hours 8 minutes after the
start.

Sign-off
--------

The cluster's sign-off (signoff 1.6d, -j 14, 02:20 to 03:22) gave SIGNOFF OPEN with 28 checks passed
and the lock compared. Only the port-buffer item of the electrical check is open: it counts the
10,914 ports wired straight to tile pins as unbuffered, as in full-1, full-2 and full-4, so the
'tool:' row stays and ``scripts/check_tile_port_buffers.py`` passes in its place. The report holds
the same figures as full-4's, apart from check times, the RTL simulation's time and the GDS file's
checksum:

==================================  ==================
figure, cluster sign-off            full-5
==================================  ==================
setup at SS                         +5.9 ps
hold at FF, TT, SS                  +8.5, +19.1, +28.8 ps
slew, worst pin                     284 ps
capacitance, worst pin              12.0 fF
register clock-pin slew at TT       42.3 ps
port skew, clk_ring in func         13.7 ps
port skew, clk_core in shift        77.8 ps
routing, LVS, drc                   PASS
IR drop, VDD and VSS                0.95%, 1.10%
power, bench workload               214.1 mW
cell area, top                      1,296.9 um2
==================================  ==================

Both sign-offs wrote runs/signoff.csv (15 figures for the tile, 16 for the cluster), and the file
came out byte for byte the same as the one that full-4 wrote, so it is committed unchanged. The
timing audits of ``func`` and ``shift`` set the sign-off's length again: the checks that wait for
them ended after 3,838 to 3,859 s.

Hand-off and checks
-------------------

``make handoff`` collected both levels (25 lines of manifest). The project's checks then ran four
at a time (``make -k -j 4 checks``). All passed but one: the cluster's scan-shift check stopped
before simulating, because its Verilator build failed with an internal compiler error (a bus error
in ``cc1plus`` while it read the block's precompiled header, then "one or more PCH files were
found, but they were invalid" on the next files). The log shows the tile block's library being
built by two make processes at once: Verilator's hierarchical makefile starts the block's build,
and the top's makefile, once the top's verilation has ended, builds the same library again before
the first is done. The check failed, as it must, and ``make signoff`` ended with rc=2. Taken up
again with the same command (03:41 to 04:05, every flow and sign-off stage up to date, the checks
run again), it failed the same way. Run alone (``make check_scan_cluster``, 04:05 to 04:09, on the
same databases), the build finished and the check passed. That run used the scan check's build
script (scripts/verilator.py) with one change that is now committed: a hierarchical build that fails on such a crash is
run once more with its objects kept. In this run the build did not crash, so the second attempt
was not used. Run by hand with a stand-in for Verilator that prints the crash once, the script ran
the build a second time and the bench ran; without blocks the same crash failed the check. Then
``make -k -j 4 checks`` ran again on full-5's databases with the script of commit cef7456 (04:10 to
04:32, rc=0): the cluster's scan build crashed again (two bus errors in its first log), was run a
second time, and the check passed (10 chains, 28,521 flops), with every other check as below.

==================================  ==============================================================
check                               full-5
==================================  ==============================================================
scan shift                          cluster 10 chains, 28,521 flops (run alone, above); tile 8
                                    chains, 1,721 flops
four-state reset                    RTL of both levels, routed tile and routed cluster
SLVT share                          3.32% top, 1.51% tile
slice sites                         1,623 registers, none beyond 1.0 um
channels                            every cluster database, within 10 um
skew between tiles                  pins 10.9 ps apart at SS, 12.2 ps at FF, no tile beyond 20 ps
tile port buffers                   10,914 straight ports, no tile pin without its buffer
func-mode scan exception            10 scan inputs reach 10 flops with SI unselected
flat timing, sign-off budgets       setup +2.2 ps at SS, hold +5.0 ps at FF
flat timing, mean measured again    setup +5.9 ps at SS, hold +1.9 ps at FF
==================================  ==============================================================

Each figure equals full-4's.

Time
----

From the start to the end of the checks, 4 hours 29 minutes (23:12 to 03:41), with the tree-stage
trials of runs/cluster-clock-2.rst beside it; the sign-off of the cluster started 3 hours 8 minutes
in.

Not done
--------

The cluster stays SIGNOFF OPEN on the port-buffer item, a fault of the check. The tree-stage
options of runs/cluster-clock-2.rst are off in this run's flow.
