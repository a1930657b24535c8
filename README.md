# Kilkeel-CDR

Kilkeel-CDR is the baud-rate clock and data recovery cluster of one x16 PCIe 7.0 receive port, built in
ASAP7 at 1.000 GHz. Sixteen hardened lane tiles (`cdr_tile`, one layout used sixteen times) stand in one
column along the RX DSP. Each tile takes 64 equalized samples with their PAM4 decisions every cycle,
runs 64 sign-sign Mueller-Muller phase detectors into a vote tree and a second-order loop filter, and
returns a 7-bit Gray-coded phase interpolator code every cycle, 7 cycles after the samples. A strip on
the east (`cdr_cluster`) holds the register ring controller on its own 100 MHz host clock, lock and
status collection, and the eye and error histogram engines of one monitored lane in six 256x32 SRAMs.

![routed tile](runs/cdr_tile_routed.png)

The routed tile at 58.25% utilization (run tile-final-2), from its GDS.

**Not signed off as a whole.** The tile gives SIGNOFF PASS at the specification's 58% (run
tile-final-2, commit 1f68add). The cluster's last full run (cluster-final-5, commit a1c8217) gives
SIGNOFF OPEN: 28 checks pass, and the one open item is the port-buffer item, which stays open as a
fault of the check with the project's own check in its place. The project's flat timing of the two
levels still fails hold at FF by 7.1 ps on three DSP inputs. That cluster holds the previous tile
(run tile-final-1, 41.904 um wide): the flow on main now builds it with the new tile (44.496 um
wide), and that run has not been made. Each miss is listed in signoff/pending and under Status with
its figure.

## Targets and results

| target | specification's limit | measured | commit | run |
|---|---|---|---|---|
| tile symbols per cycle | 64 | 64 | 9d4a393 | tile bench `test=workload` |
| cluster symbols per cycle | 1024 | 1024 | 4f321f2 | cluster bench `test=workload` |
| loop latency, sample register to code register | at most 8 cycles | 7 | 4f321f2 | tile and cluster bench `test=workload` |
| pass-through bus latency | 1 per tile, 16 in all | 1 and 16 | 4f321f2 | tile and cluster bench `test=workload` |
| detectors per tile | 32 to 64, nearest 24,000 cells | 64 (18,324 cells at synthesis) | 9d4a393 | synthesis-detectors |
| tile placed setup slack at SS, ideal clock | no worse than -50 ps at placement | +64.7 ps | 9d4a393 | tile-place-2 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | 1f68add | tile-final-2 |
| tile utilization, routed cells and taps over the core | 58%, within one point | 58.25% (was 63.2% in tile-final-1) | 1f68add | tile-final-2 |
| tile outline | at most 4,240 um2 | 44.496 x 92.61 um, 4,120.8 um2 | 1f68add | tile-final-2 |
| tile setup at SS and hold at FF, func and shift, routed | not negative | +22.4 ps and +8.4 ps | 1f68add | tile-final-2 |
| tile power, bench workload | | 11.07 mW | 1f68add | tile-final-2 |
| tile detailed routing | no router marker | 0 markers | 1f68add | tile-final-2 |
| scripted registers from their sites | at most 1 um | none beyond 1 um (1,623 registers) | 1f68add | tile-final-2, scripts/check_slice_sites.py |
| cluster sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; only the port-buffer item open ('tool:' row) | a1c8217 | cluster-final-5 |
| cluster setup and hold, func and shift, SS, TT and FF, routed | not negative | setup +8.6 ps at SS; hold +7.6 ps at FF, +18.3 ps at TT, +31.9 ps at SS (cluster-final-3: hold -34.9 ps at FF) | a1c8217 | cluster-final-5 |
| cluster port skew, port registers from the mean | at most 50 ps | func: clk_ring 6.4 ps, no clk_core port register left at the top once the scan ports are false in func (cluster-final-2: 96.3 ps); shift: 96.3 ps against its 500 ps | a1c8217 | cluster-final-5 |
| cluster slews at every corner, routed | Liberty's and the SDC's limits | no pin over; worst 310.7 ps at SS against 320 ps | a1c8217 | cluster-final-5 |
| cluster register clock-pin slew at TT | at most 60 ps | 46.3 ps, none of 991 pins over | a1c8217 | cluster-final-5 |
| cluster routing, LVS and drc | sign-off drc, lvs, routing | PASS (258 rules), PASS (7 of 7), PASS (6 of 6); cluster-final-4 had failed all three on dropped patch wires | a1c8217 | cluster-final-5 |
| cluster detailed routing of the hold stage | no router marker | 0 markers after 4 iterations, 288 nets routed again with the rest in place | 1b99cc0 | cluster-hold-1 |
| skew between tiles at their port registers | at most 20 ps | 15.2 ps at SS, 17.2 ps at FF | 1b99cc0 | cluster-hold-1, scripts/check_tile_skew.py |
| flat timing across both levels | setup and hold not negative at SS and FF | setup +8.6 ps at SS (PASS); hold -7.1 ps at FF on three DSP inputs (FAIL, open) | a1c8217 | cluster-final-5 with tile-final-1, scripts/check_flat_timing.tcl |
| cluster outline | at most 100,000 um2 | 60.912 x 1,535.49 um, 93,529.8 um2 (with the tile of tile-final-1) | a1c8217 | cluster-final-5 |
| channels between tiles | at most 10 um | 2.43 um, every cluster database from the floorplan to the routed one | 1b99cc0 | cluster-hold-1, scripts/check_tile_channels.py |
| SLVT share | at most 25% of cells | 1.53% routed tile (tile-final-2); 4.39% routed top (cluster-hold-1) | 1b99cc0 | scripts/check_vt_share.py |
| static IR drop | 0.8% tile, 2.2% cluster | tile 0.51% VDD and 0.55% VSS (tile-final-2, 1f68add); cluster 0.91% VDD and 0.99% VSS from the bump sites | a1c8217 | cluster-final-5 |
| cluster power, bench workload, 16 tiles at their own runs' power | | 221.1 mW | a1c8217 | cluster-final-5 |
| tile bench coverage | 90% of lines and branches | 100% and 98.9% | 9d4a393 | signoff coverage |
| cluster bench coverage | 90% of lines and branches | 99.1% and 98.9% | 4f321f2 | signoff coverage |
| mutants caught, tile and cluster | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 at each level | 4f321f2 | signoff mutants |

Run records are in runs/ (the table in runs/README.rst). Bench, coverage and mutant figures come from
`signoff run --only ...` at the commit named. Timing and power that rest on the SRAM's typical-only view
are estimates.

## Layout

![routed cluster](runs/cdr_cluster_routed.png)
![north end of the routed cluster](runs/cdr_cluster_routed_north.png)

The routed cluster of run cluster-hold-1 (sign-off run cluster-final-5), from its GDS, turned on its
side with the north end at the left: the column of 16 tiles below, the strip along the top. The
second picture is the north end: four tiles, the SRAM stack (white, pins only, since the SRAM has no
layout), and the host ports' region below it, crossed by M7 (teal).

## Status

Signed off:
- The tile: SIGNOFF PASS at 58.25% utilization, with its own checks passing (scan shift through its 8
  chains, four-state reset of RTL and routed netlist, SLVT share, slice sites, floorplan), run
  tile-final-2.

Closed:
- Specification, interface, constraints, design review and the integration manual (doc/), with every
  review row naming the run or check that covers it.
- RTL of both levels at full size, frozen at commit 757b5a7; runs/README.rst lists the last changes and
  the reports that called for them.
- The Python reference model and self-checking benches of both levels; coverage and mutants pass at both
  levels and run in CI.
- Constraints of both levels in `func` and `shift`; early sign-off passes at both levels.
- The tile flow to GDS and hand-off views, with the input registers' port cells taking most of their
  hold, a two-pass hold repair and threshold swaps on the extraction (runs/tile-final-2.rst).
- The cluster flow to GDS and views on the views of the routed tile of tile-final-1: floorplan, trunk and register tree,
  routing, then ECO stages on the routed database (`make cluster_eco cluster_eco_flavour
  cluster_eco_hold`): trunk spacing, leaf groups and balance with a second full route, threshold
  flavours on the extraction, and hold cells by script on the extraction with only the changed nets
  routed again (runs/cluster-eco-1.rst, runs/cluster-eco-2.rst).
- `make handoff`: routed databases, GDS, abstract LEF, Liberty, netlists, SPEF and mode SDCs of both
  levels with a manifest, described in doc/integration.rst. Its mode SDC stage was run once on the
  tile in func; the target has not yet been run whole.
- The project's own checks on the routed cluster of cluster-hold-1 with the tile of tile-final-1, each
  refusing a bad input: scan shift through all 10 chains (28,521 flops), four-state reset, SLVT share
  4.39%, channels, skew between tiles (15.2 ps at SS, 17.2 ps at FF), the tiles' buffers behind the
  cluster's straight ports, and the ground of the func-mode scan exception
  (scripts/check_scan_ports.tcl).

Open:
- The cluster's sign-off is SIGNOFF OPEN, not PASS. Its port-buffer item counts the 10,914 cluster
  ports wired straight to tile pins as unbuffered, since it sees the tile through its Liberty view. It
  was tried again in run cluster-final-5 and still counts them, so it stays open as a fault of the
  check ('tool:' row in signoff/pending), and scripts/check_tile_port_buffers.py stands in for it
  (PASS: every such pin meets only the tile's own port buffer).
- Flat timing across both levels (scripts/check_flat_timing.tcl, cluster-final-5 with tile-final-1):
  setup passes (+8.6 ps at SS), hold fails at FF by 7.1, 2.0 and 2.0 ps on `dsp_tap1_sign` of tiles
  13, 12 and 1. These port nets go straight to the tiles and are kept from the cluster's repair, so
  their hold rests on the tile: tiles 12 and 13 are clocked 7.8 and 11.9 ps after the tiles' mean at
  FF by the north trunk, and the old tile's hold margin on these inputs does not cover that in flat
  timing. The new tile carries a slower port cell on every DSP input, but flat timing with it has not
  been run.
- The flow on main builds the cluster on the tile of tile-final-2, which is 2.592 um wider. That
  cluster has not been built or signed off: the cluster figures above come from the tile of
  tile-final-1, and a clean `make signoff` of both levels has not been run.
- Clock structure: the analysis of the interface paths (runs/cluster-clock-1.rst) shows that 32.6 of
  the 34.9 ps hold miss into the monitor capture in cluster-final-3 was derate on clock paths that
  share only the port, and that the tap chain (2% wire) scales differently from the trunk (55% wire)
  between corners. Moving the trunk spacing, the leaf groups and the balance into the tree stage, and
  clocking the tile-facing registers from their tile's trunk net, was tried on the branch
  `cluster-cts` (runs cluster-cts-7 and cluster-gr-7): the monitor paths then held by +94.7 ps at FF,
  but the DSP inputs missed hold by 16.3 ps at FF and 75 clock pins were over 60 ps at TT at global
  route, so the branch is not merged and the cluster is still routed twice.

Weaknesses found and not yet addressed:
- The reference model stops an error engine only when it counts a word, while the RTL, as the
  specification says, stops it once `ERROR_COUNT` is written at or below its sample count; no bench
  run writes `ERROR_COUNT` below a running engine's count, so the two have not been compared there.
- The ECO stages name changed nets for re-estimation by their database names, and the extraction
  file escapes bus brackets, so changed nets with brackets keep their old extracted parasitics in the
  stage reports (STA-1651 warnings in the hold stage). The final reports and the sign-off extract
  afresh, so only the stage reports and the decisions taken on them are affected.
- The tile's hold margin in sign-off is 8.4 ps at FF; flat timing with the new tile has not been run,
  so whether it covers the flat penalty (4 to 6 ps seen) is not yet shown.
- A capture cycle (`scan_en` 0 with `test_mode` 1) has no mode of its own in the constraints.
- The four-state and scan simulations use the platform's RVT models renamed for the other flavours.

## Building and testing

The tools the project needs are on the machine's PATH: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS is a sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

    make test                      # what CI runs: bench, coverage and mutants of both levels,
                                   # the tile flow through placement with its checks, early
                                   # sign-off of both levels, the floorplan target check
    make LEVEL=cdr_tile place      # tile flow through detailed placement
    make LEVEL=cdr_tile gds views  # tile to GDS and its hand-off views
    make cluster                   # cluster flow through detailed placement
    make cluster_eco_hold          # cluster to its final database: tree, route, and the ECO
                                   # stages cluster_eco, cluster_eco_flavour, cluster_eco_hold
    make handoff                   # views of both levels for integration, in build/handoff
    make checks                    # the project's own checks on the newest databases
    make signoff                   # every level to GDS and the signoff command on each (hours)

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
