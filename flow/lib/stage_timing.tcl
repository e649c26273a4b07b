# Timing of record

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
foreach part {settings design checks scan report} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
source $::env(FLOW_HOOKS)
file mkdir $out_dir

# Take the partitions' routed views
if {[info exists block_views] && [info exists ::env(FLOW_BLOCK_DIR)]} {
    dict for {tag view} $block_views { dict set block_views $tag $::env(FLOW_BLOCK_DIR)/[file tail $view] }
}

# Read the final layout at one corner
# Each corner is timed in a session of its own. With both corners loaded, the port budgets can take another
# reference register than sign-off does, and the top's worst port path moved by 7 ps.
read_db $::env(FLOW_DB)
read_timing_views $corner $macro_libs
read_spef $::env(FLOW_SPEF)

# Read the mode's constraints from the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
time_plainly

# Report the worst paths and slacks
set name ${mode}_[string tolower $corner]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $out_dir/setup_$name.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $out_dir/hold_$name.txt
set handle [open $out_dir/slack_$name.txt w]
foreach {figure value} [list \
        setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] {
    puts $handle [format "%s %.1f" $figure $value]
    puts [format "figure: %s_%s %.1f" $figure $name $value]
}
close $handle
