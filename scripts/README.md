# Project checks

The sign-off command judges most of Kilkeel-CDR. The scripts here cover the targets of the
Kilkeel-CDR specification that it does not measure, which are the scan shift, the four-state reset,
the share of SLVT cells, the sites of the scripted registers, the tile column of the cluster, the
clock skew between tiles and flat timing across the hierarchy. Each script prints one line per item
and a verdict, and exits with 1 on a miss, on a missing input, on a line it cannot parse and on a
tool error. The make targets are in `flow/checks.mk` and write to `build/checks/`:

    make checks_tile
    make checks_cluster
    make checks_refused

Each check takes the newest database of its level, from `3_place.odb` on. The simulations run the
netlist written from that database with the platform's cell models.

| target | script | input | rule |
| --- | --- | --- | --- |
| `check_scan_tile`, `check_scan_cluster` | `check_scan.py`, `verilator.py`, `tests/scan/scan_shift_tb.sv` | netlist, `scan_chains.txt` of each level | every chain returns its pattern after its length, inverted once per flop |
| `check_reset_rtl`, `check_reset_tile`, `check_reset_cluster` | `check_reset.py`, `reset_tb.sv` | RTL or netlist | control outputs known in every cycle after the reset has acted |
| `check_vt_share_tile`, `check_vt_share_cluster` | `check_vt_share.py` | netlist or database | SLVT cells at most 25% of the logic cells, tile utilization reported |
| `check_slice_sites` | `check_slice_sites.py` | tile database, `slice_map.csv` | each mapped register present and within 1 um of its site |
| `check_tile_channels` | `check_tile_channels.py` | cluster databases from the floorplan on | tiles in one column in lane order, channels 0 to 10 um |
| `check_tile_skew` | `check_tile_skew.py`, `clock_arrivals.tcl` | newest database of both levels from the clock tree on, with the SPEF beside it once routed | each tile's mean arrival at its port registers within 20 ps of the mean of all tiles, at SS and at FF |
| `check_flat_timing` | `check_flat_timing.tcl` | sign-off netlists and parasitics of both levels, the cluster's resolved sign-off constraints | no negative setup slack at SS and no negative hold slack at FF, with either reference of the port budgets |
| `check_tile_port_buffers` | `check_tile_port_buffers.py` | newest cluster database, routed tile database | every cluster port wired straight to a tile pin meets only a buffer inside the tile (stands in for the sign-off's port-buffer item, which sees the tile through its Liberty view) |

## Simulation

The reset checks drive the netlists in Icarus and the scan check in Verilator. The platform ships
models for RVT only, so `flow/checks.mk` writes a copy of each model for the LVT, RVT and SLVT
names into `build/checks/cells/`. Flop and latch outputs in that copy switch 20 ps after the
clock, so that a netlist's clock tree, which has no delay in simulation, settles before any
register output moves. Verilator cannot keep a delay inside a block that it compiles once for all
16 tiles, so `verilator.py` holds each of those outputs back by a nonblocking assignment instead.
Verilator models 0 and 1 only. An undriven scan path shows as a constant, which still fails,
but a short between two drivers may go unseen. Verilog has one name space for nets and
instances, so `write_netlist.tcl` renames a net that shares its name with an instance (the
flow's port buffers do) in the written netlist only.

The scan bench runs the shift mode (`scan_en` and `test_mode` at 1, one 10 ns clock on both clock
ports) and drives each `scan_in` with its own pseudo-random sequence for the longest chain plus 256
cycles. A chain of `n` flops must give back its input `n` cycles later, inverted when `n` is odd,
and show both values. A miss reports the length and polarity that the chain shows instead. The
cluster's chains 0 to 7 run through the 16 tiles, so each is 16 times the tile's chain long.

The reset bench starts every register and input unknown and holds `rst_core_n` (and `rst_ring_n`)
low with the clocks running. The data inputs stay unknown throughout, and so does `dsp_valid`,
which a disabled lane ignores. The valid inputs of the neighbours and the host go low in cycle 2,
and the bus valid is checked once it has crossed the stages behind it (1 at the tile, 16 at the
cluster).

| level | reset held | checked from | outputs |
| --- | --- | --- | --- |
| `cdr_tile` | 8 cycles | cycle 4 | `pi_code`, `ring_out_valid`, `mon_out_valid`, `mon_out_lock`, `bus_out_valid` |
| `cdr_cluster` | 40 `clk_core` cycles | cycle 30 | `pi_code`, `ring_req_ready`, `ring_rsp_valid`, `ring_rsp_rdata`, `ring_rsp_error`, `bus_out_valid` |

The cluster run lasts 1,500 `clk_core` cycles, and `ring_req_ready` must be 1 at its end.

## Clock skew and flat timing

`check_tile_skew.py` takes the arrival at each tile's clock pin from the cluster's database and the
latency inside the tile to its DSP input and `pi_code` registers from the tile's database, midway
between the early and the late arrival, at SS and at FF, one corner a session. A routed database
is timed on the SPEF that the final stage writes beside it, and one before routing on the
placement estimate, which read 0.3 ps of spread where the extraction read 72 ps. A database without
a built tree, and a routed one without its SPEF, fail the check.

`check_flat_timing.tcl` reads the final netlists and parasitics that the sign-off runs of both
levels write, the tile's once for each of the 16 instances, and times the cluster's `func` mode in
OpenSTA. It also prints the worst slack of the paths through the south-edge pins of each tile. The
port budgets refer to the register nearest the clock's mean arrival, and the check times them
against two such references, each at SS and FF (`make check_flat_timing` runs all four and fails
if any fails):

- `BUDGETS=signoff`: the constraints as the cluster's sign-off resolved them at that corner
  (`timing/func/CORNER/effective.sdc` in its folder), whose reference is among the cluster's own
  registers, as at the chip's integration;
- `BUDGETS=flat`: the cluster's SDC read in the flat netlist, whose mean counts the tiles' registers
  too, so that the reference falls inside a tile. OpenSTA gives a path from a port no reconvergence
  credit against the reference pin's clock path, so this reading carries the pessimism of the trunk
  that both clock paths share (24.0 ps at FF in run flat-timing-1).

`TILE_NETLIST` and `TILE_SPEF` put another tile's netlist and extraction in place of the tile's
sign-off products, together only (run tile-trim-1 timed its trimmed tile so, before the trim was
part of the tile's final stage).

## Probes

`flip_hpwl.tcl` is no check. It prints, for each cell named in `CELLS`, the half-perimeter of its
`A` and `Y` nets in the database `DB` as placed and mirrored about the y axis, and fails on a name
that the database does not hold. Run cts-repeat-1 used it on the register-tree buffers whose
mirroring differed between two runs of the cluster's tree stage.

## Bad inputs

`checks_refused` builds a broken input for each check from the recipes in `tests/cases/` and
expects the check to fail with its own complaint: two broken scan chains, a `pi_code` register that
reset does not reach, a netlist with 37.5% SLVT cells, a scripted register moved by 1.5 um and one
renamed, a 12 um channel with a tile out of the column, a tile database without a clock tree, a
routed tile database without its SPEF, missing sign-off outputs, a sign-off folder without the
cluster's resolved constraints, a tile netlist given without its extraction, and a tile netlist
that does not exist.
