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
