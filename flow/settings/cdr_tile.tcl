# floorplan
# The growth is measured from the scan netlist without synthesis buffers (2,031 um2) to the
# tile after the clock tree and hold repair with taps (2,365 um2, run tile-final-2). The height
# stays at 5 rows a band and 21 bus rows, 92.07 um of core in a 92.61 um die, which stands on the
# cluster's 95.04 um pitch, so the outline grows in width only.
set core_utilization 0.58
set growth_allowance 1.165
set symbol_bands 64
set band_rows 5
set bus_band_rows 21

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_routing_layer M4
set routing_adjustment 0.25

# power grid
# The first M5 strap pair stands 1.8 um in from the west edge. At 0.3 um, the M4 pads of its
# via stacks lay at the ends of the west M4 pins, and the router was left with 46 shorts there.
set strap_width(M5) 0.12
set strap_spacing(M5) 0.072
set strap_pitch(M5) 5.4
set strap_offset(M5) 1.800
set strap_width(M6) 0.288
set strap_spacing(M6) 0.096
set strap_pitch(M6) 5.4
set strap_offset(M6) 0.513

# placement
set place_density 0.65
set scan_chains 8

# port buffers
# A dsp input drives a single input register, whose hold against the -20 ps minimum input
# delay is about 35 ps short at ff. Its port buffer is therefore the kit's slowest delay cell,
# which also takes most of that hold, and the setup slack of these inputs pays for it.
set port_hold_ports dsp_*
set port_hold_cell HB4xp67_ASAP7_75t_R

# clock tree and repair
# Setup is repaired 15 ps past zero at ss, since about 20 ps went between the tree and the
# extracted layout. Hold is repaired 12 ps past zero at ff, since the tile's hold reads 4 to
# 6 ps worse in the cluster's flat timing than alone.
set setup_margin 15
set hold_margin 12

# Hold is repaired with the kit's delay cells alone, first with the two smallest, which cover
# most misses, then with all of them for the rest. Given all four at once, the repair put the
# largest on every miss and left a median of 25 ps past the margin.
set small_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set hold_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# threshold swaps on the extraction
# Setup is mended to 10 ps at ss on the extracted layout, and hold to the repair's margin at ff.
set final_setup_margin 10
