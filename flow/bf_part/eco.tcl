# bf_part ECO

set level bf_part
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Load the routed partition with exact parasitics
load_stage $::env(FLOW_DB) $::env(FLOW_SDC)
read_constraints_after_tree $::env(FLOW_SDC)
time_plainly
extract_and_time $out_dir/$top.spef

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

# Swap SLVT back to LVT where the slack allows
# What the swaps leave late is repaired below.
if {$slvt_rule eq "recover"} {
    set_case_analysis 0 [get_ports scan_en]
    recover_lvt 10
    unset_case_analysis [get_ports scan_en]
}
report_slvt_share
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

# Save
report_corner_paths $out_dir
write_stage $out_dir $top
