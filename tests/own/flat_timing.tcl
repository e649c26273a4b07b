# Flat timing across the levels

set corner $::env(OWN_CORNER)
set mode $::env(OWN_MODE)
set top $::env(OWN_TOP)
set top_spef $::env(OWN_TOP_SPEF)
set part_spef $::env(OWN_PART_SPEF)
set partitions $::env(OWN_PARTITIONS)
set estimate [expr {$::env(OWN_ESTIMATE) eq "1"}]
set report_dir $::env(OWN_REPORT_DIR)
set_thread_count [expr {[info exists ::env(OWN_THREADS)] ? $::env(OWN_THREADS) : 3}]
file mkdir $report_dir
set tag "flat_timing $corner $mode"

proc fail {text} {
    puts "$::tag: FAIL: $text"
    exit 1
}

# Check every input before reading anything
foreach file [concat $::env(OWN_LIBERTY) $::env(OWN_NETLISTS) [list $top_spef $part_spef $::env(OWN_SDC)]] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# Read one corner's views and both levels' netlists
foreach lib $::env(OWN_LIBERTY) { read_liberty $lib }
foreach netlist $::env(OWN_NETLISTS) {
    puts "$tag: netlist $netlist"
    read_verilog $netlist
}
link_design -hier $top

# Read the top's parasitics, and the partition's at each of its instances
puts "$tag: top parasitics $top_spef[expr {$estimate ? " (placement estimate)" : ""}]"
read_spef $top_spef
foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} { fail "no partition instance $instance in $top" }
    puts "$tag: partition parasitics $part_spef at $instance"
    read_spef -path $instance $part_spef
}
report_parasitic_annotation

# Constraints
# Keep every clock ideal, at both levels, while the top's parasitics are a placement estimate. The top has no
# clock tree before that, and its unbuffered clock nets must not stand in for one.
puts "$tag: constraints $::env(OWN_SDC)"
if {!$estimate} { set ::clock_tree_built 1 }
read_sdc $::env(OWN_SDC)
if {!$estimate} {
    set_propagated_clock [all_clocks]
    puts "$tag: propagated clocks"
} else {
    puts "$tag: ideal clocks (estimate: the top has no clock tree yet)"
}

# Slack and the worst paths
set figures {}
foreach {check delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        fail "no $check slack was computed"
    }
    dict set figures $check [list $worst $total]
    report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance} \
        > $report_dir/${corner}_${mode}_${check}.txt
}
set endpoints [llength [sta::endpoints]]
if {$endpoints == 0} { fail "no timed endpoints" }

# Worst paths through each partition's pins, which only flat timing sees whole
foreach instance $partitions {
    set line "$instance pins:"
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -through [get_pins $instance/*] -path_delay $delay]
        if {[llength $path]} {
            append line [format "  %s %.1f ps to %s" $check [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
        } else {
            append line "  $check unconstrained"
        }
    }
    puts "$tag: $line"
}

# Print and judge
set handle [open $report_dir/${corner}_${mode}.txt w]
set failed 0
dict for {check values} $figures {
    lassign $values worst total
    set line [format "%-5s %-5s %-5s WNS %9.1f ps  TNS %11.1f ps" $corner $mode $check $worst $total]
    if {$estimate} { append line "  (estimate)" }
    puts $handle $line
    puts "$tag: $line"
    if {$worst < 0} { set failed 1 }
}
close $handle
puts "$tag: $endpoints endpoints timed, paths in $report_dir/${corner}_${mode}_*.txt"
if {$failed} { fail "negative slack" }
puts "$tag: pass"
