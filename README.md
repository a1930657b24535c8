# Kilkeel-CDR

Kilkeel-CDR is the baud-rate clock and data recovery cluster of one x16 PCIe 7.0 receive port, built in
ASAP7 at 1.000 GHz. Sixteen hardened lane tiles (`cdr_tile`, one layout used sixteen times) stand in one
column along the RX DSP. Each tile takes 64 equalized samples with their PAM4 decisions every cycle,
runs 64 sign-sign Mueller-Muller phase detectors into a vote tree and a second-order loop filter, and
returns a 7-bit Gray-coded phase interpolator code every cycle, 7 cycles after the samples. A strip on
the east (`cdr_cluster`) holds the register ring controller on its own 100 MHz host clock, lock and
status collection, and the eye and error histogram engines of one monitored lane in six 256x32 SRAMs.

![routed tile](runs/cdr_tile_routed.png)

The routed tile at 58.5% utilization, from its GDS (run full-4, the same picture as full-2's).

**Run full-8 is the current state of both levels** (runs/full-8.rst): one
`make -j 2 signoff SIGNOFF_FLAGS=--record` on a fresh clone of main at commit ad0c7c7 with the lock
compared, in a copy of run full-7's build folder, so that it rebuilt the cluster from its flavour
stage on; the tile and the cluster's stages up to routing are those of run full-7
(runs/full-7.rst), built from an empty build folder. The tile is signed off: SIGNOFF PASS, 27
checks, with full-6's figures. The cluster gives SIGNOFF OPEN with 28 checks passed and only the
port-buffer item open as a fault of the check ('tool:' row). Every project check passed inside the
run, flat timing across both levels included (setup +0.9 ps at SS, hold +6.1 ps at FF with the
sign-off's budgets). Release 1.0 is the commit tagged `v1.0` (runs/release-1.0.rst).

## Targets and results

Tile figures come from run full-7 (runs/full-7.rst): one `make -j 2 signoff SIGNOFF_FLAGS=--record`
from an empty build folder, both levels, both sign-offs and the project's checks after them, at
commit 9050842 (the tile's stages had the same inputs at ab4dafe). Cluster figures and the checks
that read the cluster come from run full-8 (runs/full-8.rst), the same command at commit ad0c7c7
taken up from full-7's build folder at the cluster's flavour stage. Later commits change records
and documents only.

| target | specification's limit | measured | commit | run |
|---|---|---|---|---|
| tile symbols per cycle | 64 | 64 | 9050842 | full-7, tile sign-off, bench `test=workload` |
| cluster symbols per cycle | 1024 | 1024 | ad0c7c7 | full-8, cluster sign-off, bench `test=workload` |
| loop latency, sample register to code register | at most 8 cycles | 7 | 9050842, ad0c7c7 | full-7 (tile) and full-8 (cluster) sign-offs, bench `test=workload` |
| pass-through bus latency | 1 per tile, 16 in all | 1 and 16 | 9050842, ad0c7c7 | full-7 (tile) and full-8 (cluster) sign-offs, bench `test=workload` |
| detectors per tile | 32 to 64, nearest 24,000 cells | 64 (18,324 cells at synthesis) | 9050842 | full-7, tile sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed with the lock compared, the record written by the same run | 9050842 | full-7 |
| tile utilization, routed cells and taps over the core | 58%, within one point | 58.54% | 9050842 | full-7, tile sign-off |
| tile outline | at most 4,240 um2 | 44.496 x 92.61 um, 4,120.8 um2 | 9050842 | full-7, tile sign-off |
| tile setup at SS and hold at FF, func and shift, routed | not negative | +25.9 ps and +9.0 ps | 9050842 | full-7 |
| tile power, bench workload | | 11.15 mW | 9050842 | full-7 |
| tile static IR drop | 0.8% | 0.55% | 9050842 | full-7 |
| scripted registers from their sites | at most 1 um | none beyond 1 um (1,623 registers) | ad0c7c7 | full-8, scripts/check_slice_sites.py |
| cluster sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed with the lock compared, the record written by the same run; only the port-buffer item open ('tool:' row) | ad0c7c7 | full-8 |
| cluster setup and hold, func and shift, SS, TT and FF, routed | not negative | setup +0.9 ps at SS; hold +9.9 ps at FF, +17.6 ps at TT, +26.1 ps at SS | ad0c7c7 | full-8 |
| cluster slew and capacitance, every corner | 320 ps, 23.04 fF | 0 pins over; worst 283 ps and 12.1 fF | ad0c7c7 | full-8 |
| cluster port skew, port registers from the mean | at most 50 ps | func: clk_ring 5.1 ps, no clk_core port register at the top (the scan ports are false in func); shift: clk_core 61.5 ps against its 500 ps | ad0c7c7 | full-8 |
| cluster register clock-pin slew at TT | at most 60 ps | 42.4 ps, none of 991 pins over | ad0c7c7 | full-8 |
| cluster routing, LVS and drc | sign-off drc, lvs, routing | PASS (0 of 26,230 nets open, 0 violations), PASS (7 of 7), PASS (258 rules) | ad0c7c7 | full-8 |
| skew between tiles at their port registers | at most 20 ps | tile pins 11.2 ps apart at SS and 14.9 ps at FF, no tile beyond 20 ps of the mean | ad0c7c7 | full-8, scripts/check_tile_skew.py |
| flat timing across both levels | setup and hold not negative at SS and FF | budgets as the sign-off resolved them: setup +0.9 ps at SS (eye SRAM address, inside the top), hold +6.1 ps at FF (DSP input of tile 15); mean measured again in the flat netlist: setup +0.9 ps at SS, hold +2.0 ps at FF | ad0c7c7 | full-8, scripts/check_flat_timing.tcl |
| cluster outline | at most 100,000 um2 | 63.504 x 1,535.49 um, 97,510 um2 | ad0c7c7 | full-8, cluster sign-off |
| channels between tiles | at most 10 um | 2.43 um, every cluster database from the floorplan to the routed one | ad0c7c7 | full-8, scripts/check_tile_channels.py |
| SLVT share | at most 25% of cells | 1.51% routed tile; 4.23% routed top | ad0c7c7 | full-8, scripts/check_vt_share.py |
| cluster static IR drop, from the bump sites | 2.2% | 0.94% VDD, 1.03% VSS | ad0c7c7 | full-8 |
| cluster power, bench workload, 16 tiles at their own runs' power | | 214.0 mW | ad0c7c7 | full-8 |
| bench coverage, tile and cluster | 90% of lines and branches | tile 100% and 100%; cluster 99.1% and 98.9% | 9050842, ad0c7c7 | full-7 (tile) and full-8 (cluster) sign-offs |
| mutants caught, tile and cluster | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 at each level | 9050842, ad0c7c7 | full-7 (tile) and full-8 (cluster) sign-offs |

Timing and power that rest on the SRAM's typical-only view are estimates. Earlier runs are in the
table of runs/README.rst.

## Layout

![routed cluster](runs/cdr_cluster_routed.png)
![north end of the routed cluster](runs/cdr_cluster_routed_north.png)

The routed cluster of run full-8, from its GDS (at this scale byte-identical to full-7's pictures),
turned on its side with the north end at the left: the column of 16 tiles below, the strip along the
top. The second picture is the north end: four tiles, the SRAM stack (white, pins only, since the
SRAM has no layout), and the host ports' region below it, crossed by M7 (teal).

## Status

Signed off:
- The tile: SIGNOFF PASS in run full-7 from an empty build folder (27 checks, lock compared), as in
  runs full-2 to full-6, with its own checks passing (scan shift through its 8 chains, four-state
  reset of the RTL and the routed netlist, SLVT share 1.51%, slice sites). Its final stage report
  reads the SDC's 5% derate (setup +25.0 ps, hold +10.2 ps in the flow's own report).

Not signed off:
- The cluster: SIGNOFF OPEN in run full-8 with every check but the port-buffer item passing
  (timing at every corner and mode, clocks, electrical limits, routing, LVS, drc, IR drop, power,
  bench, coverage, mutants, equivalence, levels, goals, lock, record), and with every project
  check passing, flat timing of both levels included.

Closed:
- Flat timing across both levels with the sign-off's budgets (scripts/check_flat_timing.tcl): in
  run full-8 setup +0.9 ps at SS (an eye SRAM's address, inside the top) and hold +6.1 ps at FF
  (tile 15's DSP inputs); with the mean measured again in the flat netlist, +0.9 and +2.0 ps. Run
  full-7 had missed hold at FF by 10.2 ps. The cluster's stages on the routed database (flavour,
  hold, final report) and its own views now read the SDC after the parasitics, since each port
  budget counts from the register nearest the mean clock arrival and, read before them, the SDC
  had picked a register 33 ps late at FF; they time the tiles through the final views with the
  tile's own derate (`make views_ocv`); and the flavour stage's chain step weighs setup at SS on
  tile paths against hold at FF on the tile inputs wired straight to ports, each side less a
  margin for the budgets' reference and for the difference to flat timing, which the stage
  measures itself in sta (`flow/cluster/flat_interface.tcl`). It kept four of the chain's five
  buffers (commit ad0c7c7, runs/full-8.rst).
- The ring host clears `ring_rsp_rdata` and `ring_rsp_error` with its registered ring reset, as it
  clears `ring_rsp_valid`. The cluster bench checks both fields in every `clk_ring` cycle without
  the strobe from the second edge of the power-up reset, and run `test=host_reset` sweeps a 2 ns
  host reset pulse, alone and with the core reset, across a read in steps of 1 ns; on the RTL
  before the change it fails with 55 mismatches (runs/full-7.rst).
- One `make -j 2 signoff SIGNOFF_FLAGS=--record` from an empty build folder on a fresh clone of
  main rebuilds both levels with the cluster's stages on the routed database, signs both off as
  above, builds the hand-off and runs every project check (runs full-6 and full-7). Run full-7 was
  stopped once in the cluster's flow for the flavour stage's chain step and taken up again from
  that stage, and ended with rc=2 because the flat timing check failed. Run full-8 took the same
  command up from a copy of full-7's build folder at the cluster's flavour stage; every check
  passed and it ended with rc=2 only because the cluster's verdict is SIGNOFF OPEN.
- The cluster's tree stage repeats exactly: run twice on run full-4's placement at 6 threads, it gave
  byte-identical DEF and stage reports (run cts-repeat-2 in runs/full-4.rst). It holds the clock
  tree's buffers and inverters locked during `optimize_mirroring` (commits 7441992, bfdc538), since in
  runs full-1 and cts-repeat-1 the pass had mirrored six or seven tree buffers differently from one
  session to the next.
- The tile's threshold swap on the extraction (`flow/flavour.tcl`) could turn an SLVT cell on a
  path short of setup into LVT, which is slower. It now takes only cells that the swap speeds up
  (short of setup) or slows down (short of hold). Run full-5's tile had made no such swap (14 LVT
  to RVT, 7 RVT to LVT), and the stage run again with the change on full-5's `6_1_fill.odb` gave
  the same 21 swaps and a byte-identical DEF and netlist.
- Specification, interface, constraints, design review and the integration manual (doc/), with every
  review row naming the run or check that covers it.
- RTL of both levels at full size, frozen at commit 757b5a7; runs/README.rst lists the last changes and
  the reports that called for them.
- The Python reference model and self-checking benches of both levels; coverage and mutants pass at both
  levels and run in CI.
- Constraints of both levels in `func` and `shift`; early sign-off passes at both levels.
- The reference model against the histogram RTL (runs/model-histograms-1.rst). The model now stops
  an error engine on a written `ERROR_COUNT` as the RTL does, and turns away commands and bin reads
  in the last cycle of a clear, of both histograms, and an error bank's bin read in its engine's
  stopping cycle, as the RTL and the interface do. Cluster run `test=error_count` covers the stop
  (function checks at 13b7a45: bench 11 of 11 runs, coverage 99.1% and 98.9%, mutants 30 of 30 and
  20 of 20). `make test_hist_error` and `make test_hist_eye` compare `cdr_hist_error` and
  `cdr_hist_eye` alone with the model in every cycle, host responses included, three seeds of 50,000
  cycles each, in CI. Each seed runs again with about half the bins loaded at or just below
  2**32 - 1, and `ERROR_SAMPLES` and `EYE_OVERRUN` 1 to 4 counts below it, so that each reaches and
  holds saturation. At 853a67c, 949 to 1,062 words per seed are counted into a saturated error bin,
  657 to 726 into a saturated eye bin, 198 to 265 into a saturated `ERROR_SAMPLES` and 298 to 467
  skipped words into a saturated `EYE_OVERRUN`.
- Host commands in chosen `clk_core` cycles at the cluster level. For run `test=timed` the bench
  lengthens the `clk_ring` low phase before a planned take, as a drift between the two clocks would,
  so that the take falls on a chosen `clk_core` edge and the command reaches the local bus five
  cycles later. The run sweeps the take one cycle at a time over seven cycles around three events,
  an error engine's stop on `ERROR_COUNT`, the last cycle of an engine's clear and the last cycle of
  an eye clear. The bench does not reach inside the design, so it takes the last command turned
  away before the first accepted, by the host responses, as the one that landed in the critical
  cycle, and fails the run if there is none. At db7637e 4 starts land in a stopping cycle, 4 in
  the last cycle of an error clear and 2 eye clears in the last cycle of an eye clear, and the
  model predicts every response. Model copies that take any of these commands fail the run with
  12, 8 and 4 mismatches, a sweep moved off the critical cycles fails on three counts of 0, and a
  take placed one cycle late fails on the bench's placement check. Function checks at db7637e:
  bench 12 of 12 runs in 11.8 s of simulation (9.5 s before), coverage 99.1% and 98.9%, mutants
  30 of 30 and 20 of 20, as before.
- The tile flow to GDS and hand-off views, with the input registers' port cells taking most of their
  hold, a two-pass hold repair and threshold swaps on the extraction (runs/tile-final-2.rst). Rebuilt
  from an empty build folder, it gives the same netlist, DEF, SPEF, abstract and views (run full-1),
  and in runs full-3 and full-4, again from empty folders on new machines, the same sign-off figures as full-2
  (SIGNOFF PASS, setup +25.9 ps, hold +9.0 ps, 58.54%, 11.15 mW).
- The cluster flow to GDS and views on the routed tile: floorplan, a tree stage that builds the
  whole clock structure (trunk on its wide-spacing rule, register and `clk_ring` trees, SRAM feeds,
  leaf nets cut into groups of at most 50 um, the tap's chain balanced against the tiles), one
  global and one detailed route, then stages on the routed database and its extraction
  (`make cluster_eco_flavour cluster_eco_hold`): threshold flavours, and slew repair and hold cells
  by script with only the changed nets routed again (runs/full-4.rst). Until commit 6d04942 the clock
  fixes lived in an ECO stage that routed the whole cluster a second time (runs/cluster-eco-1.rst,
  runs/cluster-eco-2.rst, runs/full-1.rst).
- `make handoff`: routed databases, GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and
  mode SDCs of both levels with a manifest, built whole in release 1.0 and again in runs full-1,
  full-2, full-4, full-5, full-6, full-7 and full-8, and described in the Kilkeel-CDR integration manual.
- The project's own checks on full-8's databases, run four at a time inside `make signoff`, each refusing
  a bad input, all pass: flat timing (above), scan shift through all 10 chains (28,521 flops) and the
  tile's 8, four-state reset, SLVT share 4.23% and 1.51%, slice sites, channels, skew between tiles
  (tile pins 11.2 ps apart at SS and 14.9 ps at FF, no tile beyond 20 ps of the mean), the tiles'
  buffers behind the cluster's straight ports and the ground of the func-mode scan exception
  (scripts/check_scan_ports.tcl).

Open:
- The cluster's port-buffer item counts the 10,914 cluster ports wired straight to tile pins as
  unbuffered, since it sees the tile through its Liberty view. It was tried again in runs
  cluster-final-6, full-1, full-2, full-4, full-5, full-6, full-7 and full-8 (signoff 1.6d, 12 of 13 electrical items passed), and still
  counts them, so it stays open as a fault of the check ('tool:' row in signoff/pending), and
  scripts/check_tile_port_buffers.py stands in for it (PASS: every such pin meets only the tile's own
  port buffer).
- Clock structure: the trunk's spacing rule, the leaf groups and the tap chain's balance are
  built in the tree stage, the flavour stage may shorten the tap chain (one buffer in full-8), and
  the cluster is routed once (runs full-4 to full-7). On the routed
  extraction of full-4 no interface path gets a reconvergence credit, and the worst ones (a port
  bus input of tile 0 at -5.9 ps at SS before the flavour stage, tile 15's monitor outputs at 0.0 ps
  at FF before the hold stage) lose 42.3 and 32.3 ps to the derate on their separate clock paths.
  Two options of the tree stage, committed off, were taken through the whole cluster flow in trial
  5 (runs/cluster-clock-3.rst): the monitor capture clocked from tile 15's trunk branch, and a tap
  chain of trunk buffers with a trunk stage's wire. At global route they had looked better
  (runs/cluster-clock-2.rst), but on the routed extraction the tap chain gains nothing: full-5's
  chain, made SLVT by the flavour stage, already scales by 1.59 from FF to SS against the new
  chain's 1.58, the top's path by 1.526 in both against the tile's 1.50, and the tiles sit
  -45.9/-25.3 ps from the top's mean against -46.5/-24.5 ps, within about 5 ps of scaling at FF.
  The branch took tile 15's monitor hold at FF from +10.8 to +42.1 ps but moved the crossing
  onto the histograms' registers and SRAMs, where 150 hold cells (79 in full-5) left setup at
  -19.2 ps on an eye SRAM's address. Both stay off. The tree stage balances the tiles on an
  estimate on which the trunk takes 37% longer at SS than on its extraction, so the routed offset is set
  by the balance targets' allowance, not by the estimate. The port registers' balance in the tree
  stage foretells each choice without the new wire and missed by about 50 ps on the two it moved
  (the ends of scan chain 8, timed only in `shift`).

Weaknesses found and not yet addressed:
- The cluster's stages up to global route, and the tile's flow stages, still read their SDC before
  any parasitics, so their port budgets count from a register picked on unloaded wires (33 ps
  late at FF in the cluster's case in full-7). The cluster's stages on the routed database decide
  the interface again and read it as the sign-off does, but the earlier repairs, and the tile's
  trim of its DSP inputs to their port margin, work against those budgets. Mending them rebuilds
  both levels from placement, about five and a half hours, and was not done.
- The views with the tile's derate carry one delay table for each output: the SS and TT views the
  late edge, the FF view the early edge. The hold stage times hold at SS and TT as well, so there
  it reads hold from tile outputs on the late edge, a few picoseconds optimistic; hold at FF, which
  binds, reads the early edge.
- The chain step's flat margin is measured once, before the chain changes, on the ground that the
  difference lies inside the tiles and at their pins; it is not measured again after the choice.
  The flat timing check at the end of `make signoff` reads the result (full-8: +6.1 ps at FF,
  where the step foresaw +5.1 ps).
- The cluster's scan-shift check builds the tile as a Verilator hierarchical block, and under
  `make -k -j 4 checks` that build crashed twice in run full-5 (a bus error in the compiler on a
  precompiled header that a second make process was rebuilding), so `make signoff` ended with
  rc=2; run alone the check passed. scripts/verilator.py now runs such a crashed build once more
  with its objects kept (a second crash, or a crash of a build without blocks, still fails). With
  it, `make -k -j 4 checks` on full-5's databases (04:10 to 04:32, rc=0) met the crash again, ran
  the build a second time, and every check passed, the cluster's scan shift included. In run
  full-6, with this change, the build did not crash and the check passed inside `make signoff`.
  The race itself is Verilator's and is not removed: a second crash in one check fails it.
- Cluster run `test=timed` reaches three of the histograms' critical cycles through the ring and
  the local bus, with starts and eye clears only. A count write or a bin read in those cycles, the
  last cycle of the reset clear and the eye's swap cycle are still reached only by
  `make test_hist_error` and `make test_hist_eye`, on `cdr_hist_error` and `cdr_hist_eye` alone,
  without the top's local bus and the ring. Their bins, `ERROR_SAMPLES` and `EYE_OVERRUN` reach
  2**32 - 1 only from values loaded a few counts below it.
- The hold stage's own report after legalisation times the changed nets on global-route
  estimates, which stay far from the extraction: in trial 5 it read setup -11.6 ps and hold
  -31.0 ps where the final report read -19.2 and +6.4 ps. Until commit 0e432c7 it also kept the
  old extracted parasitics of changed nets whose names hold brackets (STA-1651 warnings, 282 in
  full-5's hold stage, none in trial 5's). No decision is taken on that report; the final report
  and the sign-off extract afresh.
- The trim at the end of the tile's final stage routes the whole tile again rather than only the
  changed nets, so its result depends on the thread count (pinned at 4), and one version lost 34 ps
  of setup on a bus input whose wire came out longer.
- A capture cycle (`scan_en` 0 with `test_mode` 1) has no mode of its own in the constraints.
- The four-state and scan simulations use the platform's RVT models renamed for the other flavours.

## Building and testing

The tools the project needs are on the machine's PATH: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS is a sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

    make test                      # what CI runs: bench, coverage and mutants of both levels,
                                   # the tile flow through placement with its checks, early
                                   # sign-off of both levels, the floorplan target check, the
                                   # error engines and the eye histogram against the model in
                                   # every cycle
    make test_hist_error           # cdr_hist_error against the model, three seeds of 50,000
                                   # cycles, each also with bins and ERROR_SAMPLES loaded near
                                   # 2**32 - 1 (build/ci/hist_error)
    make test_hist_eye             # cdr_hist_eye against the model, the same way, with bins and
                                   # EYE_OVERRUN loaded (build/ci/hist_eye)
    make LEVEL=cdr_tile place      # tile flow through detailed placement
    make LEVEL=cdr_tile gds views  # tile to GDS, with the trim at the end of its final stage,
                                   # and its hand-off views
    make LEVEL=cdr_tile flow_views # views of the tile before the trim, which the cluster's
                                   # flow stages read
    make views_ocv                 # tile views with the tile's own derate, which the
                                   # cluster's flavour and hold stages read
    make cluster                   # cluster flow through detailed placement
    make cluster_eco_hold          # cluster to its final database: clock structure in the tree
                                   # stage, one route, then cluster_eco_flavour and
                                   # cluster_eco_hold on the routed database
    make handoff                   # views of both levels for integration, in build/handoff
    make checks                    # the project's own checks on the newest databases
    make -j 2 signoff              # every level to GDS, the signoff command on each, the
                                   # hand-off views and the own checks (the cluster's flow
                                   # starts from the tile's views before its trim and runs
                                   # beside the tile's trim and sign-off, and a
                                   # stopped run takes up again at the first stage whose
                                   # inputs' content changed; SIGNOFF_FLAGS=--record also
                                   # renews runs/signoff.csv)

`build/` holds every generated file and is not committed.

| folder | contents |
|---|---|
| doc/ | specification, interface, constraints, design review, integration |
| rtl/, sim/ | RTL of both levels; the simulation model of the SRAM macro |
| model/, tb/, tests/cases/ | Python reference model, benches, generated cases and check inputs |
| constraints/ | SDC of both levels and modes |
| flow/ | Yosys and OpenROAD stage scripts, settings by level |
| signoff/ | sign-off configurations and the specification's locked limits |
| scripts/ | the project's own checks |
| runs/ | run table and records |
