# floorplan
# the growth runs from the scan netlist without synthesis buffers (2,031 um2) to the tile after
# its clock tree and hold repair, taps included (2,365 um2, run tile-final-2). The height is kept
# at 92.07 um of core in a 92.61 um die to stand on the cluster's 95.04 um pitch.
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
# the first M5 strap pair is set 1.8 um in from the west edge, because at 0.3 um the M4 pads of
# its via stacks met the ends of the west M4 pins and left 46 router shorts.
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
# a dsp input drives a single register, whose hold at ff is about 35 ps short against the -20 ps
# minimum input delay. Its port buffer is the kit's slowest delay cell, which covers most of that
# from the setup slack of these inputs.
set port_hold_ports dsp_*
set port_hold_cell HB4xp67_ASAP7_75t_R

# clock tree and repair
# setup is repaired 15 ps past zero at ss because about 20 ps was lost between the tree and the
# extracted layout, and hold 12 ps past zero at ff because the tile's hold reads 4 to 6 ps worse
# in the cluster's flat timing than alone.
set setup_margin 15
set hold_margin 12

# hold is repaired with delay cells only, the two smallest first and then all of them, because
# given all four sizes at once the repair put the largest on every miss and overshot the margin
# by a median 25 ps.
set small_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set hold_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# threshold swaps on the extraction
# setup is mended to 10 ps at ss, and hold to the repair margin at ff.
set final_setup_margin 10
