# hylia_bf port hold ECO

set level hylia_bf
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Take the partitions' routed views
if {[info exists block_views] && [info exists ::env(FLOW_BLOCK_DIR)]} {
    dict for {tag view} $block_views { dict set block_views $tag $::env(FLOW_BLOCK_DIR)/[file tail $view] }
}

# Read the ECO's layout at the fast corner alone, with the committed constraints
# With both corners loaded, the port budgets count from another register than in sign-off's session of the fast
# corner. On the top's inputs the flow read +8.0 ps of hold where the fast corner's own session read -10.6 ps.
read_db $::env(FLOW_DB)
read_timing_views FF $macro_libs
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
time_plainly

# List the input port ends under the floor
proc port_hold_ends {floor} {
    set inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $floor -sort_by_slack] {
        set start [get_full_name [get_property $path_end startpoint]]
        if {$start ni $inputs} continue
        dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $ends
}

proc destroy_wire {net} {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Delay each such end by a buffer at its pin, one buffer a round, so that paths sharing the port keep their delay
# A buffer at the pin delays that end alone. A round adds one buffer to every end still under the floor, and the
# timer reads the new cells with their pins placed but their short wires not yet routed.
set hold_floor 5.0
set block [ord::get_db_block]
set ends [port_hold_ends $hold_floor]
puts [format "port hold: %d input ends under %.1f ps at the fast corner" [dict size $ends] $hold_floor]
dict for {pin slack} $ends { puts [format "port hold: %s at %+.2f ps" $pin $slack] }
set inserted 0
global_route -start_incremental
for {set round 1} {$round <= 4 && [dict size $ends]} {incr round} {
    dict for {pin slack} $ends {
        destroy_wire [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
        insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_hold \
            -net_name port_hold
        incr inserted
    }
    set ends [port_hold_ends $hold_floor]
    puts [format "port hold: round %d, %d buffers in all, %d ends still under %.1f ps" $round $inserted \
        [dict size $ends] $hold_floor]
}
global_connect
detailed_placement
global_route -end_incremental
if {$inserted} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}
puts "port hold: $inserted buffers inserted"

# Save
write_stage $out_dir $top
