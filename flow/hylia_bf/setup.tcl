# hylia_bf settings

set top hylia_bf

# Partitions
# The partition comes in as its abstract: a physical view and one timing view a corner, all written from its
# placed database.
set partition_master bf_part
set partitions {u_part_sw u_part_nw u_part_se u_part_ne}
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set abstract_dir $build_dir/bf_part/abstract
set block_views [dict create SS $abstract_dir/bf_part_slow.lib FF $abstract_dir/bf_part_fast.lib \
    TT $abstract_dir/bf_part_typical.lib]
set partition_chains $abstract_dir/scan_chains.txt

# SRAMs of the spine
set beam_master fakeram_256x128
set image_master fakeram7_2048x39
set macro_lefs {}
set macro_libs {}
foreach master [list $beam_master $image_master] {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
lappend macro_lefs $abstract_dir/bf_part.lef

# Floorplan targets
set spine_utilization 0.60
set partition_channel_limit 10.0
set halo 2.0
set beam_pin_channel 6.0
set image_pin_channel 4.0
set port_column 10.0
set north_band 10.8
set least_south_band 21.6

# Grids, as in the partition
set x_grid 0.432
set y_grid 2.16

# Routing and supply layers
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# Placement
set place_density 0.60

# No slew repair on the global routes
# The global routes' estimates read the spine's long nets slow, and repair_design there put 4,016 buffers on 3,769
# nets under the flow's 270 ps limit, which took the worst setup from -205 to -598 ps.
set global_slew_repair 0
set scan_chains 48
set scan_chain_limit 1000
set fabric_scan_chain 47
