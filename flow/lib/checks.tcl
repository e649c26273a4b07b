# Checks that stop the run

proc flow_fail {message} {
    puts "FLOW CHECK FAILED: $message"
    error $message
}

# Check that every endpoint is constrained
proc check_constrained {report_dir} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $report_dir/check_setup.txt
    set handle [open $report_dir/check_setup.txt]
    set text {}
    # Warnings of the timer land in the same report, and are shown without failing the check
    foreach line [split [read $handle] "\n"] {
        if {[string match {\[WARNING *} $line]} { puts $line } elseif {[string trim $line] ne ""} { lappend text $line }
    }
    set text [join $text "\n"]
    close $handle
    if {$text ne ""} {
        puts $text
        flow_fail "unconstrained endpoints or unclocked registers (see $report_dir/check_setup.txt)"
    }
    puts "check: every endpoint is constrained"
}

# Check macro legality
# A macro must lie inside the core, on the manufacturing grid, clear of every other macro, and stand upright
# (R0, MY, MX or R180, never turned by 90 degrees).
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} { lappend faults "$name is not placed"; continue }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {[$inst getOrient] ni {R0 MY MX R180}} { lappend faults "$name is rotated ([$inst getOrient])" }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} { flow_fail "illegal macros: [join $faults {; }]" }
    puts "check: [llength $macros] macros inside the core, on grid, apart and upright"
}

# Check that every supply pin is on its net and that the grid reaches it
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                lappend open "[$inst getName]/[$mterm getName]"
            }
        }
    }
    if {[llength $open]} {
        flow_fail "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} { flow_fail "supply net $net: $message" }
    }
    puts "check: every supply pin is connected and the grid of [join $nets { and }] is whole"
}
