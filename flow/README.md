# Physical flow

The flow takes a level of Kilkeel-CDR from RTL to a routed database, its GDS and its timing
views with Yosys, OpenROAD and KLayout, one script per stage. Each stage reads the previous
stage's file from `build/LEVEL/` and writes its own, so `make` resumes from the first stage
whose inputs changed. Content decides, not dates: at each outer `make`, `flow/source_dates.py`
gives every tracked file whose SHA-256 matches `build/source_dates.tsv` the date recorded there, so
a fresh checkout beside a kept build folder redoes nothing that its content leaves unchanged
(tested in CI by `tests/cases/source_dates_case.sh`). To force a stage, remove its output. `LEVEL` selects the settings in `flow/settings/LEVEL.mk` and
`flow/settings/LEVEL.tcl` and defaults to `cdr_tile`. The tile's tools run on 6 threads
(`THREADS` in its settings), so that a run repeats exactly.

| target | script | output in `build/LEVEL/` |
| --- | --- | --- |
| `synth` | `synth.tcl`, `synth_report.tcl` | `1_synth.v`, `reports/1_synth_cells.txt` |
| `scan` | `scan_replace.tcl` | `2_1_scan.odb` |
| `floorplan` | `floorplan.tcl`, `pins.tcl` | `2_2_floorplan.odb` |
| `pdn` | `pdn.tcl` | `2_3_pdn.odb` |
| `slices` | `floorplan_facts.tcl`, `slice_map.py`, `place_registers.tcl` | `slice_map.csv`, `2_4_slices.odb` |
| `global` | `global_place.tcl`, `port_buffers.tcl`, `scan_enable_tree.tcl`, `scan_stitch.tcl` | `3_1_global.odb`, `scan_chains.txt` |
| `place` | `detail_place.tcl` | `3_place.odb`, `reports/3_place_*.txt` |
| `image` | `write_def.tcl`, `layout_image.py` | `reports/3_place.png` |
| `route_estimate` | `route_estimate.tcl` | `reports/3_place_groute.txt` |
| `cts` | `cts.tcl` | `4_cts.odb`, `reports/4_cts_*.txt` |
| `route` | `route.tcl` | `5_route.odb`, `reports/5_*` |
| `final` | `final.tcl`, `flavour.tcl`, `trim_hold.tcl` | `6_1_fill.odb`, `.spef`, `6_2_flavour.odb`, then `6_final.odb`, `.def`, `.v`, `.spef`, `reports/6_final_*.txt` |
| `gds` | `stream_gds.py` | `6_final.gds` |
| `views` | `views.tcl` | `views/cdr_tile.lef`, `views/cdr_tile_ss.lib`, `views/cdr_tile_tt.lib`, `views/cdr_tile_ff.lib` |
| `flow_views` | `views.tcl` | `views_flow/cdr_tile.lef`, `views_flow/cdr_tile_ss.lib`, `views_flow/cdr_tile_ff.lib` of `6_2_flavour.odb`, read by the cluster's flow stages |
| `views_ocv` | `views_ocv.tcl`, `liberty_ocv.py` | `views_ocv/cdr_tile_ss.lib`, `_tt.lib`, `_ff.lib` with each port's shift under the derate, of `6_final.odb`, read by the cluster's stages on the extraction |
| `routed_image` | `routed_image.py` | `reports/6_final.png` |
| `ci` | `checks.tcl` | `logs/ci_checks.log` |
| `ci_faults` | `checks_faults.tcl` | `faults/*.log` |

The SDC is `constraints/LEVEL_flow.sdc`. Up to placement, timing is reported at the SS corner
with the clock still ideal. From the clock tree on, the SS and FF Liberty are loaded as two
corners, setup is repaired and reported at SS and hold at FF. Each stage from the tree on
writes `reports/STAGE_summary.txt` with both slacks, the clock arrivals at the registers, the
cell count by threshold voltage and the utilization.

## Synthesis and scan

Synthesis maps at the SS corner with LVT, RVT and SLVT cells and LVT flops, ties and buffers.
Flops map to `DFFHQNx1` only, adders to Kogge-Stone prefix logic, and ABC maps for the clock
period. The scan stage replaces each `DFFHQN` by the `SDFH` of the same drive and flavour and
ties its `SE` to `scan_en`. After global placement the flops are cut into one vertical strip per
chain, and each chain runs from `scan_in[i]` on the south edge through its strip to
`scan_out[i]` on the north edge. `SDFH` has only a `QN` output, so every flop inverts the
shifted data. `scan_chains.txt` lists each chain in shift order.

## Floorplan

The core is sized from the scan netlist without synthesis buffers, with the growth measured
from that netlist to the tile after the clock tree and hold repair (`growth_allowance`, 1.165),
at 58% utilization. Its height is fixed at 5 rows in each of the 64 symbol bands plus 21 rows
for the bus band at the north edge, which keeps the tile on the cluster's pitch, so the width
follows from the area. One empty row height is kept inside the die at the south and north
edges, because pdngen drops the vias of a rail that lies on the die edge. The floorplan stops if
the bus band is too short to hold the bus flops at the target utilization.

Pins are found by name. Symbol `k`'s samples are on M4 and its decisions on M6 within band
`k` of the west edge, `pi_code` between symbols 31 and 32. Every south input has its north
output at the same x on M5, the bus over the west part of the width and the ring, monitor and
scan pins at the east end. M5 and M6 pins keep clear of the supply straps. The first M5 strap
pair stands 1.8 um in from the west edge, so that the M4 pads of its via stacks stay clear of
the west M4 pins.

Every port meets a buffer at its pin before global placement. An input drives only its buffer,
and an output is driven only by its own, unless a buffer or inverter already stands there (the
bus outputs). The scan ports get theirs once the chains are stitched, and `clk_core` and
`scan_en` get trees. The nets that the flow adds are named apart from their instances, since
the SPEF reader takes a node of a net named like an instance for a pin of that instance.

## Slice map

`slice_map.py` gives each scripted register a site from its netlist name, following the
register placement of the Kilkeel-CDR specification, section Floorplan. The register bands
share the core below the bus band. `place_registers.tcl` puts the cells on their sites and
locks them.
Scan flops keep `SDFHx1` LVT throughout, since the resizer would otherwise widen a locked flop
in place.

## Clock tree and repair

The tree is built from `clk_core` on the east edge with LVT buffers (`BUFx12f` at the root,
`BUFx8` and `BUFx4` below), estimated with M5's resistance. The tree builder balances the branch
behind the lane's clock gate against the free branch with delay buffers. The SDC is then read
again with `::clock_tree_built` set, so that the port budgets count from the mean arrival of the
built tree, and setup is repaired before hold, with 15 ps of margin (`setup_margin`).

The port buffer of each `dsp_*` input is `HB4xp67` RVT, the kit's slowest delay cell, rather
than `BUFx2`, because the input registers take their data straight from the pins and are short
of hold at FF (Kilkeel-CDR specification, section Floorplan). Hold is repaired with the kit's
delay cells alone, which the dont-use list bars otherwise, and with no plain buffer. The repair
runs first with `HB1xp67` and `HB2xp67` RVT, then with all delay cells for what is left,
because with all four offered at once it put two `HB4xp67` on each input register (run
tile-final-1). The repair keeps 12 ps of margin (`hold_margin`). The scripted cells of the slice
map other than flops are marked dont-touch before any repair, and the slice map is checked again
after each legalization.

## Routing and final stage

The clock is routed on M4 to M6 and the signals on M2 to M6. Global routing must end without
overflow, and its congestion tables go to `reports/5_route_groute.txt`. Setup and hold are
repaired once more with the global-route parasitics before detailed routing. The router's
markers are written to `reports/5_route_drc.rpt` and counted in `reports/5_route_summary.txt`.
The final stage fills every row with decap and filler cells, writes the database, DEF and
netlist, and only then extracts the parasitics, because extraction drops the router's patches
from the database. The kit has one set of extraction rules, so both corners read the same SPEF.

`flavour.tcl` then times the written database on that SPEF and swaps threshold flavours with no
wire changed. A cell on a path under 10 ps of setup at SS (`final_setup_margin`) turns LVT, and
one on a path under the hold margin at FF turns RVT, each only where the other check keeps its
margin. The global-route estimate missed the extraction by up to 35 ps of setup on long nets
driven by delay cells. The fill is placed again beside the swapped cells, and the database, DEF
and netlist are written as `6_2_flavour`. The fill stage's SPEF still holds, since no wire moved.

`trim_hold.tcl` ends the stage. With the views' 5% derate it pads each dsp input short of the port
margin (the hold margin plus 12 ps) at its register, where setup at SS has room, and takes out each
delay cell whose loads keep their margin without it. The tile is then routed and extracted again
and written as `6_final` (run tile-trim-1). The whole tile is routed again, so the result follows
the thread count, which is pinned at 4 for this step.

The cluster's flow stages read the views of `6_2_flavour` (`make LEVEL=cdr_tile flow_views`),
because its database takes in the tile's views from its scan stage on and a new view reruns the
cluster's whole flow, while the trim changes only hold-side arcs of the inputs. Each file is
replaced only when its content changes. The cluster's stages on the routed database read the
final views with the tile's own derate (`make views_ocv`), and the cluster's own views, its
hand-off constraints, its sign-off and the checks read the final views.

`stream_gds.py` reads the DEF with the platform's KLayout technology and layer map, names every
LEF in full and replaces the LEF abstracts by the kit's cell layouts. It fails on a cell without
layout, an unplaced cell or a layout without vias. The views are written in one session a
corner from `constraints/cdr_tile_views.sdc`, which has no driving cells, with the routed
parasitics, and the abstract LEF in the SS session.

## Cluster

The cluster's stages are in `cluster.mk`, with scripts in `flow/cluster/` and their products in
`build/cdr_cluster/`. After synthesis, scan, floorplan, power grid and placement, the clock tree
stage (`cts.tcl`, `clock_trunk.tcl`) builds the whole clock structure: the trunk to the tiles on its
wide-spacing rule, the register and `clk_ring` trees, the SRAM feeds, the leaf nets cut into groups
at most 50 um long along the strip, the tap's delay chain balanced against the tiles, and the port
registers brought within 20 ps of the mean at SS. Global route and detailed route follow, and the
cluster is routed once (`5_3_fill.odb`, with its extraction `5_3_fill.spef` written after the
database). Three stages then work on the routed database:

| target | script | output |
| --- | --- | --- |
| `cluster_eco_flavour` | `eco_flavour.tcl`, `eco_route.tcl` | `6_2_flavour.odb` |
| `cluster_eco_hold` | `eco_hold.tcl`, `eco_route.tcl` | `6_final.odb`, `.def`, `.v` |
| `cluster_final` | `final_report.tcl` | `6_final.spef`, `reports/6_final_*.txt` |

These stages time the tiles through the final views with the tile's own derate, and read the
SDC after the extraction, because each port budget refers to the register nearest the mean
extracted clock arrival, as in the sign-off's resolved constraints.
`cluster_eco_flavour` swaps threshold flavours of the trunk, the tap's chain and the cells of
failing setup paths on the routed extraction; a swap changes no wire. It chooses the tap chain's
length, taking buffers out from the tap's end, and then the flavours of the buffers left, by the
smaller of setup at SS on paths to and from tile pins and hold at FF on the tile inputs wired
straight to a port, which get no hold cell; each side keeps twice the budgets' reference
register's offset from the mean as a margin. It names the net that then reaches the tap in
`6_2_flavour_reroute.txt`. `cluster_eco_hold` first repairs slew and capacitance on the same
extraction with a 10% margin, since a routed net can come out longer than its estimate, then puts
hold cells in front of the inputs short of the margin at any corner, and routes only the changed
nets again, that named net included. A stage that extracts does so after writing its
database, since extraction drops the router's patch wires from the database in memory.

## Hand-off

`make handoff` (in `handoff.mk`) collects the products of both levels in `build/handoff/cdr_tile/`
and `build/handoff/cdr_cluster/` under the name of the top. It depends on the targets that build
each file, so a missing or outdated product is built by its own stage first. The mode SDC is the
only view that the flow did not already write, and `handoff_sdc.tcl` writes it one mode a session.
The files and the way each view is written are listed in the Kilkeel-CDR integration, section
Hand-off views.

## Checks

`make ci` runs synthesis through global placement and then `checks.tcl`, which fails on a
constraint that matches nothing, an unconstrained endpoint or port, a fixed cell or macro off
its site or overlapping another, a pin off its edge or out of line with its twin, and a cell
whose supply pin is not on `VDD` or `VSS`. `make ci_faults` builds one broken copy for each of
these and expects the checks to refuse every one.
