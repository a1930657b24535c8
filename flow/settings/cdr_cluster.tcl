# macros
set sram_master fakeram7_256x32
set sram_lib $platform_dir/lib/NLDM/fakeram7_256x32.lib
set sram_lef $platform_dir/lef/fakeram7_256x32.lef
set tile_master cdr_tile

# floorplan
set core_utilization 0.58
set growth_allowance 1.10
set sram_hold_buffers 5
set macro_halo 1.08
# The strip grid is the least common multiple of the site width and the M5 pitch. The tile
# grid is that of the row height and the M4 and M6 pitches, so every tile's west pins land on
# the cluster's tracks, and the bottom channel is one step of it for the same reason.
set strip_grid 0.432
set tile_grid 8.64
set west_margin 1.296
set channel_height 8.64

# power grid
# M5 and M6 repeat the tile's straps, and M7 crosses the tiles' M6 pins. M9 is thin in this
# kit, so the M8 and M9 mesh is dense and each rail has a bump every 50 um of a column.
set strap_width(M5) 0.12
set strap_spacing(M5) 0.072
set strap_pitch(M5) 5.4
set strap_offset(M5) 0.300
set strap_width(M6) 0.288
set strap_spacing(M6) 0.096
set strap_pitch(M6) 5.4
set strap_offset(M6) 0.513
set strap_width(M7) 0.544
set strap_spacing(M7) 2.156
set strap_pitch(M7) 5.4
set strap_offset(M7) 1.0
set strap_width(M8) 1.6
set strap_spacing(M8) 2.4
set strap_pitch(M8) 8.0
set strap_offset(M8) 2.0
set strap_width(M9) 1.6
set strap_spacing(M9) 2.4
set strap_pitch(M9) 8.0
set strap_offset(M9) 2.0
set sram_strap_pitch(M5) 2.0
set bump_pitch 50.0
set bump_size 16.0
set bump_columns 2

# placement
set place_density 0.60
set ring_stages 4
set ring_stage_pitch 30
# Limit wires to 100 um, because with the slew limit alone placed slack was 26 ps worse on
# the histogram paths and 41 ps worse into the tiles. The RSZ-0065 warning for limits under
# 151 um is expected.
set max_wire_length 100

# clock tree
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_column_step 2.0
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10
# Two options of the tree stage, tried at global route in run cluster-clock-2 and off in the
# flow until a full run has taken them through sign-off; the environment variables of the same
# names set them for a trial in a build folder of its own.
# Registers that capture a tile's outputs, as pairs of a lane and a name pattern, clocked from
# that tile's trunk branch (the trial: 15 u_monitor.monitor_*, the capture of tile 15's monitor
# segment). Empty: every top register hangs on the tap.
set branch_registers [expr {[info exists ::env(BRANCH_REGISTERS)] ? $::env(BRANCH_REGISTERS) : {}}]
# Length of one step of the tap's chain along its column, in um, for a chain of trunk buffers
# with the trunk's share of wire (the trial: 47.52, half the tile pitch). 0: delay buffers in the
# rows beside the tap.
set tap_chain_segment [expr {[info exists ::env(TAP_CHAIN_SEGMENT)] ? $::env(TAP_CHAIN_SEGMENT) : 0}]
# Offset of the tiles' registers from the top's mean, in ps, as the tree stage estimates it.
# Targets of -30 and 0 ps here left tile 0's bus inputs 44.5 ps short of setup (run cluster-gr-3),
# and +10 and +30 ps left the DSP inputs under the hold margin at FF (run cluster-cts-4). On the
# routed cluster, -30 ps at SS and 0 ps at FF kept the DSP inputs' hold and the tile inputs' setup
# (runs cluster-final-5 and full-2), and global route moves the offsets by about -10 ps at SS and
# -7 ps at FF, so the tree stage aims at -20 and +7 ps.
set balance_target {ss -20 ff 7}
set hold_margin 10

# routing
# Signals stop at M7 because M8 and M9 carry the supply mesh alone.
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M7
set routing_adjustment 0.25
