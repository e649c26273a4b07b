# bf_part settings

set top bf_part
set lanes 8

# Macros
set window_master fakeregfile_128x64
set delay_master fakeregfile_32x46
set macro_lefs {}
set macro_libs {}
foreach master [list $window_master $delay_master] {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Floorplan targets
set utilization 0.54
set height_over_width 1.5
set halo 2.0
set pin_half_span 35.0

# Grids
# Widths are whole multiples of 0.432 um (sites and M5 tracks) so that the mirrored placements stay on the grids
# of the top, and heights of 2.16 um (rows and M4 tracks), which keeps the macros' M4 pins on tracks.
set x_grid 0.432
set y_grid 2.16

# Routing and supply layers
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Placement
set place_density 0.65
set scan_chains 8
set scan_chain_limit 1000
