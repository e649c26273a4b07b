# Hand-off read-back

# OpenSTA takes its thread count on the command line
if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
}
source flow/lib/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)

set name $::env(READBACK_NAME)
set corners $::env(READBACK_CORNERS)
set instances 0
set results [open $::env(READBACK_RESULTS) w]
set failed 0

proc corner_file {pattern corner} {
    string map [list CORNER $corner] $pattern
}

# Corner option of a read or report
# A session of one corner defines none, because OpenSTA keeps only the last SPEF file read with -corner, which
# would drop every partition's copy but one in flat timing.
proc corner_option {option corner} {
    if {[llength $::corners] > 1} { return [list $option $corner] }
    return {}
}

proc record {view result detail} {
    puts $::results [join [list $view $result $detail] "\t"]
    flush $::results
    puts "readback $::name: $view: $result, $detail"
    if {$result ne "pass"} { set ::failed 1 }
}

# Catch what the tool prints, in openroad or in OpenSTA
proc capture_begin {} {
    if {[info commands utl::teeStringBegin] ne ""} { utl::teeStringBegin } else { sta::redirect_string_begin }
}

proc capture_end {} {
    if {[info commands utl::teeStringEnd] ne ""} { return [utl::teeStringEnd] }
    return [sta::redirect_string_end]
}

# Read a hand-off view and judge what the reader printed
# An error fails the view, and so does a warning while reading constraints or one that names an object the
# design lacks. Other warnings are counted. Returns the count, or -1 after a failure.
proc checked_read {view kind script} {
    capture_begin
    set code [catch {uplevel #0 $script} message]
    set text [capture_end]
    set warnings [regexp -all -inline -line {^(?:\[WARNING |Warning )[^\n]*} $text]
    set errors [regexp -all -inline -line {^(?:\[ERROR |Error )[^\n]*} $text]
    if {$code} { lappend errors $message }
    set unmatched [lsearch -all -inline -regexp $warnings {not found|matches nothing|no such|unmatched|not defined}]
    if {[llength $errors]} {
        record $view FAIL "[llength $errors] errors, first: [lindex $errors 0]"
    } elseif {$kind eq "sdc" && [llength $warnings]} {
        record $view FAIL "[llength $warnings] warnings, first: [lindex $warnings 0]"
    } elseif {[llength $unmatched]} {
        record $view FAIL "[llength $unmatched] unmatched objects, first: [lindex $unmatched 0]"
    } else {
        return [llength $warnings]
    }
    return -1
}

proc stop_if_failed {} {
    if {$::failed} {
        close $::results
        puts "readback $::name: FAIL"
        exit 1
    }
}

# Worst slack of one corner, in ps
proc corner_slack {corner delay} {
    capture_begin
    report_checks {*}[corner_option -scenes $corner] -path_delay $delay -format slack_only
    set text [capture_end]
    set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text]
    if {![llength $slacks]} { return "none" }
    return [format %+.1f [tcl::mathfunc::min {*}$slacks]]
}

# Edges of a macro that its signal pins touch
proc pin_edges {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set edges {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box xMax] == $width} { dict incr edges east }
                if {[$box xMin] == 0} { dict incr edges west }
                if {[$box yMax] == $height} { dict incr edges north }
                if {[$box yMin] == 0} { dict incr edges south }
            }
        }
    }
    return $edges
}

# Kit's technology, cells and macros
if {[info exists ::env(READBACK_KIT_LEFS)]} {
    foreach lef $::env(READBACK_KIT_LEFS) { read_lef $lef }
}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set liberty_corner [dict get {slow SS fast FF typical TT} $corner]
    if {[info exists ::env(READBACK_NETLIST)]} {
        foreach lib [concat [corner_liberty $liberty_corner] $::env(READBACK_MACRO_LIBERTY)] {
            read_liberty {*}[corner_option -corner $corner] $lib
        }
    }
}

# Physical view of a hardened block
if {[info exists ::env(READBACK_LEF)]} {
    set lef $::env(READBACK_LEF)
    set macro $::env(READBACK_LEF_MACRO)
    if {[checked_read $lef lef [list read_lef $lef]] >= 0} {
        set master [[ord::get_db] findMaster $macro]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set edges [pin_edges $master]
        set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
        set size [format "%.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
        set pins [llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]]
        set edge_rule $::env(READBACK_PIN_EDGE)
        if {$edge_rule ne "any" && [dict keys $edges] ne [list $edge_rule]} {
            record $lef FAIL "signal pins touch the edges $edges, not the $edge_rule edge alone"
        } elseif {![llength $layers]} {
            record $lef FAIL "$macro has no obstructions"
        } else {
            record $lef pass "$macro $size, $pins signal pins on the [join [dict keys $edges] { and }] edge, obstructions on [join $layers { }]"
        }
    }
    stop_if_failed
}

# Timing views of the block, one a corner
if {[info exists ::env(READBACK_LIBERTY)]} {
    foreach corner $corners {
        set lib [corner_file $::env(READBACK_LIBERTY) $corner]
        set before [llength [get_lib_cells -quiet */$macro]]
        set warnings [checked_read $lib liberty [list read_liberty {*}[corner_option -corner $corner] $lib]]
        if {$warnings >= 0 && [llength [get_lib_cells -quiet */$macro]] != $before + 1} {
            record $lib FAIL "no cell $macro in the file"
        } elseif {$warnings >= 0} {
            record $lib pass "read at the $corner corner, $warnings warnings"
        }
    }
    stop_if_failed
}

# Socket around the block, so that the tool links its physical and timing views
# Each signal pin of the LEF is joined to a port of the same name, and buses are declared whole.
if {[info exists ::env(READBACK_SOCKET)]} {
    set buses {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> bus bit]} {
            dict lappend buses $bus $bit
            dict set directions $bus $direction
        } else {
            dict set buses $pin {}
            dict set directions $pin $direction
        }
    }
    set handle [open $::env(READBACK_SOCKET) w]
    puts $handle "module ${macro}_socket ([join [dict keys $buses] {, }]);"
    dict for {bus bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $handle "  [dict get $directions $bus] $range$bus;"
    }
    puts $handle "  $macro u_$macro ([join [lmap bus [dict keys $buses] { string cat . $bus ( $bus ) }] {, }]);"
    puts $handle "endmodule"
    close $handle
    set socket $::env(READBACK_SOCKET)
    if {[checked_read $socket netlist [list read_verilog $socket]] >= 0 &&
            [checked_read $socket netlist [list link_design ${macro}_socket]] >= 0} {
        set unmodelled {}
        foreach pin [get_pins u_$macro/*] {
            if {[get_property $pin lib_pin_name] eq ""} { lappend unmodelled [get_full_name $pin] }
        }
        if {[llength $unmodelled]} {
            record $lef FAIL "[llength $unmodelled] LEF pins have no Liberty pin, such as [lrange $unmodelled 0 2]"
        } else {
            record $lef pass "linked with its Liberty views in a socket of [dict size $buses] ports"
        }
    }
    stop_if_failed
}

# Layout netlist
if {[info exists ::env(READBACK_NETLIST)]} {
    set netlist $::env(READBACK_NETLIST)
    set top $::env(READBACK_TOP)
    set warnings [checked_read $netlist netlist [list read_verilog $netlist]]
    if {$warnings >= 0} { set warnings [checked_read $netlist netlist [list link_design $top]] }
    if {$warnings >= 0} {
        set instances [llength [get_cells -hierarchical *]]
        record $netlist pass "linked as $top, $instances instances, $warnings warnings"
    }
    stop_if_failed
}

# Mode constraints
# This machine has the sign-off helper, so a file that still sources it would read cleanly here and fail at
# the integrator's. Its text is checked first.
if {[info exists ::env(READBACK_SDC)]} {
    set sdc $::env(READBACK_SDC)
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set written none
    regexp -line {^# Generated by make handoff from \S+ for the (\w+) corner} $text -> written
    if {[regexp -line {^\s*source\M.*$} $text line] || [regexp {at_mean_arrival|mean_clock_arrival} $text line]} {
        record $sdc FAIL "does not stand alone: $line"
    } elseif {[list $written] ne $corners} {
        record $sdc FAIL "written for the $written corner, read at the [join $corners { and }] corner"
    } else {
        checked_read $sdc sdc [list read_sdc $sdc]
    }
    stop_if_failed
}

# Extracted wires of each corner, and of each partition's copy in flat timing
if {[info exists ::env(READBACK_SPEF)]} {
    foreach corner $corners {
        set spef [corner_file $::env(READBACK_SPEF) $corner]
        set reads [list $spef [list read_spef {*}[corner_option -corner $corner] $spef]]
        if {[info exists ::env(READBACK_PARTITIONS)]} {
            set part_spef [corner_file $::env(READBACK_PART_SPEF) $corner]
            foreach instance $::env(READBACK_PARTITIONS) {
                lappend reads $part_spef [list read_spef {*}[corner_option -corner $corner] -path $instance $part_spef]
            }
        }
        set warnings {}
        foreach {view script} $reads {
            set count [checked_read $view spef $script]
            if {$count < 0} { stop_if_failed }
            dict incr warnings $view $count
        }
        capture_begin
        report_parasitic_annotation
        set text [capture_end]
        # A lost partition copy shows only here, so the wires fail when more drivers than 1% of the instances
        # stay unannotated.
        set open $instances
        regexp {Found ([0-9]+) unannotated drivers} $text -> open
        dict for {view count} $warnings {
            if {$open > 0.01 * $instances} {
                record $view FAIL "read at the $corner corner, but $open drivers of $instances instances stay unannotated"
            } else {
                record $view pass "read at the $corner corner, $open drivers left unannotated in all, $count warnings"
            }
        }
    }
    stop_if_failed
}

# Time the design as the constraints say
if {[info exists ::env(READBACK_SDC)]} {
    set figures {}
    foreach corner $corners {
        lappend figures "$corner setup [corner_slack $corner max] ps hold [corner_slack $corner min] ps"
    }
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    record $sdc pass "read with no warning, clocks [join $clocks { and }], [join $figures {, }]"
}

close $results
puts "readback $name: pass"
