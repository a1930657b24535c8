# floorplan
set core_utilization 0.58
set growth_allowance 1.10
set aspect_ratio 2.0
set symbol_bands 64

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

# clock tree and repair
# Setup is repaired 15 ps past zero at ss, since about 20 ps went between the tree and the
# extracted layout. Hold is repaired 10 ps past zero at ff, since the tile's hold reads a few
# ps worse in the cluster's flat timing than alone.
set setup_margin 15
set hold_margin 10
