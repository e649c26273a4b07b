# hylia_bf settings

set top hylia_bf

# Partitions
set partition_master bf_part
set partitions {u_part_sw u_part_nw u_part_se u_part_ne}
set partition_channel 10.0

# SRAMs of the spine
set beam_master fakeram_256x128
set image_master fakeram7_2048x39
set macro_lefs {}
set macro_libs {}
foreach master [list $beam_master $image_master] {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Floorplan targets
set spine_width 200.0
set halo 2.0
set beam_pin_channel 6.0

# Grids, as in the partition
set x_grid 0.432
set y_grid 2.16

# Routing and supply layers
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# Placement
set place_density 0.60
set scan_chains 40
set scan_chain_limit 1000
