# hylia_bf ECO

set level hylia_bf
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Load the routed top with exact parasitics
load_stage $::env(FLOW_DB) $::env(FLOW_SDC)
read_constraints_after_tree $::env(FLOW_SDC)
aim_at_signoff
extract_and_time $out_dir/$top.spef

# Strengthen the clock nets whose registers see a slow edge
# Sign-off holds the registers' clock pins to 60 ps at the typical corner, and its extraction read one leaf at
# 65 ps whose slow-corner slew here was 70 ps. Every net over 58 ps at the slow corner gets the next larger buffer.
set larger_buffer [dict create BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
    BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R]
set clock_slew_limit 58.0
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
global_route -start_incremental
set strengthened 0
dict for {net slew} $register_clocks {
    if {$slew <= $clock_slew_limit} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $larger_buffer $master]} {
        puts [format "eco: clock net %s reaches %.1f ps from %s, which has no larger buffer" [$net getName] $slew $master]
        continue
    }
    $driver swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
    foreach iterm [$driver getITerms] {
        set touched [$iterm getNet]
        if {$touched ne "NULL" && [$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
    }
    puts [format "eco: clock net %s at %.1f ps, %s now %s" [$net getName] $slew [$driver getName] \
        [dict get $larger_buffer $master]]
    incr strengthened
}
detailed_placement
global_route -end_incremental
if {$strengthened} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    extract_and_time $out_dir/$top.spef
}
puts "eco: $strengthened clock drivers strengthened"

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

if {[tcl::mathfunc::min {*}[dict values $before]] < 0} {
    # Repair on exact parasitics and route the changed nets
    repair_after_route exact
    extract_and_time $out_dir/$top.spef
    worst_slacks
    count_hold_buffers
} else {
    puts "eco: nothing to repair"
}

# Save
report_corner_paths $out_dir
write_stage $out_dir $top
