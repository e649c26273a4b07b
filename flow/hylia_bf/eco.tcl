# hylia_bf ECO

set level hylia_bf
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Load the routed top with exact parasitics
load_stage $::env(FLOW_DB) $::env(FLOW_SDC)
read_constraints_after_tree $::env(FLOW_SDC)
time_plainly
extract_and_time $out_dir/$top.spef

# Split the clock nets whose registers see a slow edge
# Sign-off holds the registers' clock pins to 60 ps at the typical corner. On a long leaf most of the slew is in the
# wire, and a larger driver took one such leaf only from 65 to 62 ps. Every leaf over 56 ps at the slow corner gets
# a copy of its buffer, fed from the same net, that drives the half of its sinks farther along the leaf's longer
# side. Both halves then keep the same depth of tree.
set clock_slew_limit 56.0
set block [ord::get_db_block]
set register_clocks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    set net [$clock_pin getNet]
    if {![dict exists $register_clocks $net] || [dict get $register_clocks $net] < $slew} {
        dict set register_clocks $net $slew
    }
}

proc destroy_wire {net} {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

proc split_clock_net {net} {
    set block [ord::get_db_block]
    set driver [net_driver $net]
    set input [[$driver findITerm A] getNet]

    # Order the sinks along the longer side of their box
    # An SRAM's own clock buffer, kept by dont_touch, stays on the net.
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver && [$iterm isInputSignal] && ![$inst isDoNotTouch]} { lappend sinks $iterm }
    }
    set box [$net getTermBBox]
    set axis [expr {[$box getDX] >= [$box getDY] ? 0 : 1}]
    set placed {}
    foreach iterm $sinks { lappend placed [list [lindex [$iterm getAvgXY] [expr {$axis + 1}]] $iterm] }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set driver_place [lindex [[$driver findITerm Y] getAvgXY] [expr {$axis + 1}]]
    set middle [lindex $placed $half 0]
    set moved [expr {$driver_place <= $middle ? [lrange $placed $half end] : [lrange $placed 0 [expr {$half - 1}]]}]

    # Add the copy at the centre of its sinks
    set name [$driver getName]_split
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
        set iterm [lindex $entry 1]
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    join_guide $copy
    destroy_wire $net
    destroy_wire $input
    return [llength $moved]
}

global_route -start_incremental
set split 0
dict for {net slew} $register_clocks {
    if {$slew <= $clock_slew_limit} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        puts [format "eco: clock net %s reaches %.1f ps and has no buffer to copy" [$net getName] $slew]
        continue
    }
    set moved [split_clock_net $net]
    puts [format "eco: clock net %s at %.1f ps, %d of its sinks moved to a copy of %s" [$net getName] $slew $moved \
        [$driver getName]]
    incr split
}
global_connect
detailed_placement
global_route -end_incremental
if {$split} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    extract_and_time $out_dir/$top.spef
}
puts "eco: $split clock nets split"

# Hold the port registers of clk within the port skew limit
# Sign-off allows a register on a port path 5% of the period (44.4 ps) from the mean register arrival at each corner,
# midway between its early and late arrival. On the extracted routes a port register more than the guard before the
# mean at the slow corner gets a delay buffer on its clock pin. At the tree stage the estimates were no guide: one
# register read -23.5 ps there, -45.6 ps here and -48.5 ps in sign-off. Sign-off counts the registers at the scan
# inputs and outputs too, so they are taken here as well. Each mode holds scan_en constant, so its fanout is left out.
proc port_register_names {} {
    set names {}
    set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
    set outputs [lmap port [all_outputs] { get_full_name $port }]
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] { dict set names [file dirname [get_full_name $pin]] 1 }
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] { dict set names [file dirname [get_full_name $pin]] 1 }
    return $names
}
proc port_register_offsets {names} {
    set pins [dict get [::clock_arrival::sinks clk] slow]
    set mean [::clock_arrival::mean $pins]
    set offsets {}
    dict for {pin time} $pins {
        set inst [file dirname [get_full_name $pin]]
        if {[dict exists $names $inst]} { dict set offsets $inst [expr {$time - $mean}] }
    }
    return $offsets
}
set port_names [port_register_names]
set offsets [port_register_offsets $port_names]
set order [lsort -real -stride 2 -index 1 $offsets]
puts [format "eco: %d port registers, earliest %s at %+.1f ps, latest %s at %+.1f ps from the mean at the slow corner" \
    [dict size $offsets] [lindex $order 0] [lindex $order 1] [lindex $order end-1] [lindex $order end]]
set port_guard 38.0
set delayed 0
global_route -start_incremental
dict for {inst offset} $offsets {
    if {$offset >= -$port_guard} continue
    set iterm [[$block findInst $inst] findITerm CLK]
    destroy_wire [$iterm getNet]
    insert_buffer -load_pins [get_pins $inst/CLK] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_clock -net_name port_clock
    incr delayed
}
global_connect
detailed_placement
global_route -end_incremental
if {$delayed} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    extract_and_time $out_dir/$top.spef
    set offsets [port_register_offsets $port_names]
    set order [lsort -real -stride 2 -index 1 $offsets]
}
puts [format "eco: %d port registers delayed, earliest now %s at %+.1f ps, latest %s at %+.1f ps" \
    $delayed [lindex $order 0] [lindex $order 1] [lindex $order end-1] [lindex $order end]]

# Take back hold buffers that setup cannot afford
# Hold repair on estimated wires can leave input paths with more hold buffers than the extracted routes need, and
# they then miss setup. Under the layout tool's aim, which read early edges at the ports pessimistically, such paths
# carried up to seven hold buffers with 67 to 177 ps of hold slack left (run 008). On the
# paths within a setup margin at the slow corner, each hold buffer goes while the hold slack through it, over both
# corners and both scan modes, stays above a floor. Timing is read again after each, and the touched nets are
# routed again at the end.
proc near_setup_hold_buffers {margin} {
    set_case_analysis 0 [get_ports scan_en]
    set buffers {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -of_objects $pin]
            if {$cell ne "" && [regexp {^hold[0-9]+$} [get_full_name $cell]]} { lappend buffers [get_full_name $cell] }
        }
    }
    unset_case_analysis [get_ports scan_en]
    lsort -unique $buffers
}

proc release_hold_buffers {margin hold_floor limit} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set released 0
    while {$released < $limit} {
        set chosen ""
        set best $hold_floor
        foreach name [near_setup_hold_buffers $margin] {
            set hold [get_property [get_pins $name/Y] slack_min]
            if {$hold > $best} { set best $hold; set chosen $name }
        }
        if {$chosen eq ""} break
        set inst [$block findInst $chosen]
        set net_names [lmap net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] { $net getName }]
        remove_buffers [list $chosen]
        foreach name $net_names { destroy_wire [$block findNet $name] }
        incr released
    }
    detailed_placement
    global_route -end_incremental
    if {$released} {
        detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
        extract_and_time $::out_dir/$::top.spef
    }
    puts "eco: $released hold buffers taken back within $margin ps of setup"
}

# Take back those on missing paths first, keeping about 15 ps of hold once a buffer's delay is gone
release_hold_buffers 0 30.0 400

# Read the worst setup and hold in both scan modes
# Each corner is read on its own, because the worst slack over all of them read hold at neither corner.
proc worst_slacks {} {
    set slacks {}
    foreach scan_mode {0 1} {
        set_case_analysis $scan_mode [get_ports scan_en]
        if {$scan_mode == 0} { dict set slacks setup [corner_slack slow max] }
        dict set slacks hold_$scan_mode [tcl::mathfunc::min [corner_slack slow min] [corner_slack fast min]]
    }
    unset_case_analysis [get_ports scan_en]
    dict for {name slack} $slacks { puts [format "eco: worst %s slack %.2f ps" $name $slack] }
    return $slacks
}
set before [worst_slacks]

# Repair where a slack has fallen under its margin
set worst_hold [tcl::mathfunc::min [dict get $before hold_0] [dict get $before hold_1]]
if {[dict get $before setup] < $setup_margin || $worst_hold < $hold_margin} {
    # Repair on exact parasitics and route the changed nets
    repair_after_route exact
    extract_and_time $out_dir/$top.spef
    worst_slacks
    count_hold_buffers
} else {
    puts "eco: nothing to repair"
}

# Take back a few more where the plain reading is close
# The plain reading came 9 ps better than sign-off's on an input path with seven hold buffers and 112 ps of hold
# slack. Taken back before the repair, with many paths close, the buffers of long wires went too.
release_hold_buffers 12 60.0 24
worst_slacks

# Save
report_corner_paths $out_dir
write_stage $out_dir $top
