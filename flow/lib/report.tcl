# Reports

# Count cells and area by unit (the first level of the instance path)
proc report_units {file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set counts {}
    set areas {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type ne "CORE" && ![$master isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(own)"}]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr counts $unit
        dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
    }
    set handle [open $file w]
    puts $handle [format "%-40s %8s %10s" unit cells area_um2]
    set total 0
    foreach unit [lsort -dictionary [dict keys $counts]] {
        puts $handle [format "%-40s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
        incr total [dict get $counts $unit]
    }
    puts $handle [format "%-40s %8d" total $total]
    close $handle
    puts "report: $total cells by unit in $file"
}

# Report the stage's main figures
proc report_figures {file {content all}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
        if {[$master isFiller]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
    }
    set figures [list \
        cells $cells flops $flops \
        cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
        core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
    if {$content eq "all"} {
        lappend figures setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
            setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
            hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
            hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    }
    set handle [open $file w]
    foreach {name value} $figures {
        puts $handle "$name $value"
        puts "figure: $name $value"
    }
    close $handle
}
