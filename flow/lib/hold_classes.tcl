# Hold buffer classes

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

proc hold_fail {message} {
    puts "hold: FAILED: $message"
    exit 1
}

# Check the inputs
# The top is timed on the routed partition's views, so they are inputs too.
set inputs [list $::env(FLOW_DB) $::env(FLOW_SPEF) $::env(FLOW_SDC)]
if {[info exists block_views]} {
    if {![info exists ::env(FLOW_BLOCK_DIR)]} { hold_fail "FLOW_BLOCK_DIR names no folder of partition views" }
    foreach tag {SS FF} { lappend inputs [block_view $tag] }
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} { hold_fail "missing or empty input $file" }
}
puts "hold: $level from $::env(FLOW_DB) on $threads threads"

# Load the final layout as the finishing stage does, and time it plainly
load_stage $::env(FLOW_DB) $::env(FLOW_SDC)
read_constraints_after_tree $::env(FLOW_SDC)
time_plainly
foreach corner {slow fast} { read_spef -corner $corner $::env(FLOW_SPEF) }
puts "hold: loaded with the parasitics of $::env(FLOW_SPEF) at both corners"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top_level [info exists block_views]
set class_names {sram partition_port top_port scan crossing other}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return "" }
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $values $middle] }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

proc minimum {values} {
    if {![llength $values]} { return "" }
    tcl::mathfunc::min {*}$values
}

proc negatives {values} {
    llength [lsearch -all -inline -regexp $values {^-}]
}

proc ps {value} {
    if {$value eq ""} { return "-" }
    format %.1f $value
}

# Find the signal input and output of a buffer
proc buffer_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {![info exists input] || ![info exists output]} { return {} }
    list $input $output
}

# Find the hold buffers
set buffers [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { dict set buffers [$inst getName] $inst }
}
set total [dict size $buffers]
puts "hold: $total hold buffers"

# Join them into chains
# A buffer driven by another hold buffer joins that buffer's chain. Each chain is a tree with one head, so every
# path through the chain passes the head's input.
set parent [dict create]
set non_buffers {}
dict for {name inst} $buffers {
    set pins [buffer_pins $inst]
    if {![llength $pins]} { lappend non_buffers $name; continue }
    set driver [net_driver [[lindex $pins 0] getNet]]
    set up ""
    if {$driver ne "NULL" && [dict exists $buffers [$driver getName]]} { set up [$driver getName] }
    dict set parent $name $up
}
if {[llength $non_buffers]} {
    puts "hold: [llength $non_buffers] hold instances are no buffers, among them [lrange $non_buffers 0 4]"
}

proc chain_head {name} {
    upvar #0 parent parent head_of head_of
    set walked {}
    while {[dict get $parent $name] ne "" && ![dict exists $head_of $name]} {
        lappend walked $name
        set name [dict get $parent $name]
    }
    set head [expr {[dict exists $head_of $name] ? [dict get $head_of $name] : $name}]
    foreach step [concat $walked [list $name]] { dict set head_of $step $head }
    return $head
}
set head_of [dict create]
set chains [dict create]
foreach name [dict keys $parent] { dict lappend chains [chain_head $name] $name }
puts "hold: [dict size $chains] chains"

# Tell a pin by its instance, master and name
proc pin_kind {inst_name master pin_name} {
    if {[regexp {^fake(ram|regfile)} $master]} {
        return [expr {$pin_name in {clk wclk rclk} ? "macro_clock" : "sram"}]
    }
    if {$master eq "bf_part"} { return partition }
    if {[string match SDFH* $master] && $pin_name eq "SI"} { return scan_in }
    if {[regexp {sync[^.]*\.stage1} $inst_name] && $pin_name eq "D"} { return sync }
    return other
}

proc timing_pin_kind {pin} {
    if {[get_property $pin is_port]} { return port_[get_property $pin direction] }
    set inst [get_property $pin instance]
    pin_kind [get_full_name $inst] [get_property $inst ref_name] [get_property $pin name]
}

# Find the worst hold path through a pin at the fast corner: slack, start, end, start clock, end clock
proc worst_hold_through {pin} {
    set worst {}
    foreach path_end [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 1 \
            -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {[llength $worst] && [lindex $worst 0] <= $slack} continue
        set clocks {}
        foreach side {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $side]
            lappend clocks [expr {$clock in {"" NULL} ? "" : [get_property $clock name]}]
        }
        set worst [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint] {*}$clocks]
    }
    return $worst
}

# Classify each chain
# The chain's loads outside it, and the start, end and clocks of its worst hold path, decide its class. The first
# rule that holds wins.
set rules {
    sram           "a load or the worst path's end is a data, address or enable pin of a fakeram or fakeregfile"
    partition_port "top: a load or the end is an input of a bf_part. Partition: the worst path starts at an input
                    port or ends at an output port, or a load is an output port"
    top_port       "top: the worst path starts at an input port or ends at an output port, or a load is an output port"
    scan           "a load or the end is the SI pin of an SDFH scan flop"
    crossing       "the start and end clocks differ, or a load or the end is the D pin of a synchroniser's first flop"
    other          "every other chain, such as one into a flop's D pin"
}
set chain_rows {}
set endpoint_class [dict create]
set endpoint_pin [dict create]
set progress 0
dict for {head members} $chains {
    set head_input [lindex [buffer_pins [dict get $buffers $head]] 0]
    set head_pin [get_pins "$head/[[$head_input getMTerm] getName]"]

    # Gather the loads outside the chain
    set loads {}
    foreach name $members {
        set net [[lindex [buffer_pins [dict get $buffers $name]] 1] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $buffers [$inst getName]]} continue
            lappend loads [pin_kind [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads port_output }
        }
    }

    lassign [worst_hold_through $head_pin] slack start end start_clock end_clock
    set start_kind [expr {$start eq "" ? "" : [timing_pin_kind $start]}]
    set end_kind [expr {$end eq "" ? "" : [timing_pin_kind $end]}]
    set ends [concat $loads [list $end_kind]]
    set at_port [expr {$start_kind eq "port_input" || "port_output" in $ends}]

    if {"sram" in $ends} {
        set class sram
    } elseif {($top_level && "partition" in $ends) || (!$top_level && $at_port)} {
        set class partition_port
    } elseif {$top_level && $at_port} {
        set class top_port
    } elseif {"scan_in" in $ends} {
        set class scan
    } elseif {($start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock) || "sync" in $ends} {
        set class crossing
    } else {
        set class other
    }

    set area 0.0
    foreach name $members {
        set master [[dict get $buffers $name] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lappend chain_rows [list $class $head [llength $members] $area $slack \
        [expr {$start eq "" ? "-" : [get_full_name $start]}] [expr {$end eq "" ? "-" : [get_full_name $end]}] \
        $start_clock $end_clock]

    # Keep the end of the worst path, under the first class that reaches it
    if {$end ne ""} {
        set end_name [get_full_name $end]
        if {![dict exists $endpoint_class $end_name] ||
                [lsearch $class_names $class] < [lsearch $class_names [dict get $endpoint_class $end_name]]} {
            dict set endpoint_class $end_name $class
        }
        dict set endpoint_pin $end_name $end
    }
    if {[incr progress] % 2000 == 0} { puts "hold: $progress of [dict size $chains] chains classified" }
}
puts "hold: [dict size $chains] chains classified, their worst paths end at [dict size $endpoint_class] endpoints"

# Sum the chains by class
foreach class $class_names {
    dict set class_buffers $class 0
    dict set class_chains $class 0
    dict set class_area $class 0.0
    dict set class_slacks $class {}
}
foreach row $chain_rows {
    lassign $row class head size area slack
    dict incr class_buffers $class $size
    dict incr class_chains $class
    dict set class_area $class [expr {[dict get $class_area $class] + $area}]
    if {$slack ne ""} { dict lappend class_slacks $class $slack }
}
set counted [tcl::mathop::+ {*}[dict values $class_buffers]]
if {$counted != $total} { hold_fail "the classes hold $counted of $total hold buffers" }

# Compare each macro clock with the flops that feed the macro
# Both arrivals are early ones at the fast corner: the macro's clock pin, and the clock pins of the flops that start
# the worst hold path into each of its inputs.
proc launch_arrival {start} {
    if {[get_property $start is_port]} { return "" }
    foreach pin [get_pins -of_objects [get_property $start instance]] {
        if {[get_property $pin is_register_clock]} { return [get_property $pin arrival_min_rise] }
    }
    return ""
}

set macro_rows {}
set macro_inputs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^fake(ram|regfile)} $master]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[pin_kind [$inst getName] $master [[$iterm getMTerm] getName]] eq "sram"} {
            lappend inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    lappend macro_inputs {*}$inputs
    set by_clock [dict create]
    foreach path_end [find_timing_paths -to $inputs -path_delay min -scenes fast \
            -group_path_count [expr {2 * [llength $inputs]}] -endpoint_path_count 1] {
        dict lappend by_clock [get_full_name [get_property $path_end endpoint_clock_pin]] \
            [list [get_full_name [get_property $path_end endpoint]] \
                [launch_arrival [get_property $path_end startpoint]]]
    }
    dict for {clock_pin paths} $by_clock {
        set launches {}
        foreach path $paths { if {[lindex $path 1] ne ""} { lappend launches [lindex $path 1] } }
        lappend macro_rows [list $clock_pin [get_property [get_pins $clock_pin] arrival_min_rise] $launches \
            [lmap path $paths { lindex $path 0 }]]
    }
}
puts "hold: [llength $macro_rows] macro clock pins compared with their launching flops"

# Read the endpoints' slack
# Hold is read at the fast corner with scan_en free, as the flow's reports read it, and setup at the slow corner
# with scan_en low. Every macro input is read too.
proc endpoint_slacks {pins delay corner} {
    set slacks [dict create]
    if {![llength $pins]} { return $slacks }
    if {$delay eq "max"} { set_case_analysis 0 [get_ports scan_en] }
    foreach path_end [find_timing_paths -to $pins -path_delay $delay -scenes $corner \
            -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1] {
        set name [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
    }
    if {$delay eq "max"} { unset_case_analysis [get_ports scan_en] }
    return $slacks
}
set read_pins [dict values $endpoint_pin]
foreach pin $macro_inputs {
    if {![dict exists $endpoint_pin [get_full_name $pin]]} { lappend read_pins $pin }
}
set readings [dict create]
dict set readings hold_extracted [endpoint_slacks $read_pins min fast]
dict set readings setup_extracted [endpoint_slacks $read_pins max slow]
puts "hold: [llength $read_pins] endpoints read on the extracted parasitics"

# Read them as the aim reads them
aim_at_signoff
dict set readings hold_aim [endpoint_slacks $read_pins min fast]
time_plainly
puts "hold: endpoints read with the aim at sign-off"

# Read them on estimated parasitics, with the hold buffers
# The estimate takes the wire values that load_stage set. The readings without the buffers are estimates too, so
# the buffers' share is read between two estimates.
estimate_parasitics -placement
dict set readings hold_estimated [endpoint_slacks $read_pins min fast]
dict set readings setup_estimated [endpoint_slacks $read_pins max slow]
puts "hold: endpoints read on estimated parasitics with the hold buffers"

proc count_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Take the hold buffers out
# remove_buffers with no instance, or with names that it cannot find, removes every buffer of the design, the clock
# trees included, so it only ever gets the hold buffers found above, and the count of all buffers is checked after.
# It keeps a buffer between a port and a port buffer, and those stay in every reading without the buffers.
set removable [dict keys $parent]
set kept {}
if {[llength $removable]} {
    set cells [get_cells -quiet $removable]
    if {[llength $cells] != [llength $removable]} {
        hold_fail "[llength $cells] of [llength $removable] hold buffers found by name"
    }
    # Clear dont_touch, which remove_buffers honours
    dict for {name inst} $buffers { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
    set before [count_buffers]
    remove_buffers $cells
    set removed_all [expr {$before - [count_buffers]}]
    foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} { lappend kept [$inst getName] } }
    set removed [expr {[llength $removable] - [llength $kept]}]
    puts "hold: $removed hold buffers removed and [llength $kept] kept, $removed_all buffers removed in all"
    if {$removed_all != $removed} { hold_fail "remove_buffers took $removed_all buffers for $removed hold buffers" }

    # Read the endpoints without them
    estimate_parasitics -placement
    dict set readings hold_removed [endpoint_slacks $read_pins min fast]
    dict set readings hold_removed_slow [endpoint_slacks $read_pins min slow]
    dict set readings setup_removed [endpoint_slacks $read_pins max slow]
    aim_at_signoff
    dict set readings hold_removed_aim [endpoint_slacks $read_pins min fast]
    time_plainly
    puts "hold: endpoints read without the hold buffers, plainly and with the aim"
} else {
    foreach name {hold_removed hold_removed_slow setup_removed hold_removed_aim} { dict set readings $name {} }
    puts "hold: no hold buffer to take out"
}

# Collect the readings by class
proc reading {name endpoint} {
    set values [dict get $::readings $name]
    expr {[dict exists $values $endpoint] ? [dict get $values $endpoint] : ""}
}

proc bins {values} {
    set counts {0 0 0 0}
    foreach value $values {
        set bin [expr {$value < -20 ? 0 : $value < -10 ? 1 : $value < 0 ? 2 : 3}]
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    return $counts
}

proc collect {ends} {
    set lists [dict create]
    foreach end $ends {
        foreach name {hold_extracted hold_estimated hold_removed hold_removed_slow hold_aim hold_removed_aim
                setup_extracted setup_removed} {
            set value [reading $name $end]
            if {$value ne ""} { dict lappend lists $name $value }
        }
        set now [reading hold_extracted $end]
        set with [reading hold_estimated $end]
        set without [reading hold_removed $end]
        if {$now ne "" && $with ne "" && $without ne ""} {
            dict lappend lists hold_rebased [expr {$now + $without - $with}]
        }
        set with [reading setup_estimated $end]
        set without [reading setup_removed $end]
        if {$with ne "" && $without ne ""} { dict lappend lists setup_gain [expr {$without - $with}] }
    }
    return $lists
}

proc listed {lists name} {
    expr {[dict exists $lists $name] ? [dict get $lists $name] : {}}
}

# Write the tables
set lines {}
lappend lines "Hold buffer classes of $level"
lappend lines ""
lappend lines "Read: $::env(FLOW_DB), the parasitics of $::env(FLOW_SPEF) at both corners and $::env(FLOW_SDC)."
lappend lines "Timing is read plainly, without the aim at sign-off. Hold is read at the fast corner with scan_en free,"
lappend lines "setup at the slow corner with scan_en low. Slacks are in ps."
lappend lines ""
lappend lines "The first of these rules that holds gives a chain its class. The loads are those outside the chain, and"
lappend lines "the worst path is the chain's worst hold path at the fast corner."
foreach {class rule} $rules {
    lappend lines [format "  %-15s %s" $class [regsub -all {\s+} $rule " "]]
}

lappend lines ""
lappend lines "Chains, with the slack of each chain's worst path on the extracted parasitics"
set format "%-15s %8s %7s %9s %8s %8s"
lappend lines [format $format class buffers chains area_um2 worst median]
foreach class $class_names {
    set slacks [dict get $class_slacks $class]
    lappend lines [format $format $class [dict get $class_buffers $class] [dict get $class_chains $class] \
        [format %.2f [dict get $class_area $class]] [ps [minimum $slacks]] [ps [median $slacks]]]
}
lappend lines [format $format total $counted [dict size $chains] \
    [format %.2f [tcl::mathop::+ {*}[dict values $class_area]]] "" ""]
set summary [lrange $lines end-[expr {[llength $class_names] + 1}] end]

lappend lines ""
lappend lines "Hold at the ends of the chains' worst paths, fast corner"
lappend lines "  now       extracted, with the hold buffers"
lappend lines "  est       estimated from the placement, with the hold buffers"
lappend lines "  w/o       estimated, without the hold buffers (bins count its endpoints)"
lappend lines "  slow      the same at the slow corner"
lappend lines "  ext       now, less what the buffers give between the two estimates"
lappend lines "  aim       read with the aim at sign-off, now and without the hold buffers"
lappend lines "The estimates are no extraction: est against now shows how far they stray."
if {[llength $kept]} {
    lappend lines "remove_buffers kept [llength $kept] hold buffers, which stay in every reading without:"
    lappend lines "  [join $kept {, }]"
}
set format "%-15s %5s %7s %7s %7s %7s %7s %5s %5s %5s %5s %5s %5s %7s %5s %7s %5s"
lappend lines [format $format class ends now_wst now_med est_med w/o_wst w/o_med w/o<0 <-20 -20.. -10.. >=0 slow<0 \
    ext_wst ext<0 aim_now aim<0]
set setup_rows {}
foreach class $class_names {
    set ends [dict keys [dict filter $endpoint_class value $class]]
    set lists [collect $ends]
    set removed [listed $lists hold_removed]
    set rebased [listed $lists hold_rebased]
    lappend lines [format $format $class [llength $ends] [ps [minimum [listed $lists hold_extracted]]] \
        [ps [median [listed $lists hold_extracted]]] [ps [median [listed $lists hold_estimated]]] \
        [ps [minimum $removed]] [ps [median $removed]] [negatives $removed] {*}[bins $removed] \
        [negatives [listed $lists hold_removed_slow]] [ps [minimum $rebased]] [negatives $rebased] \
        [ps [minimum [listed $lists hold_aim]]] [negatives [listed $lists hold_removed_aim]]]
    set gains [listed $lists setup_gain]
    lappend setup_rows [list $class [llength $gains] [ps [median $gains]] [ps [minimum $gains]] \
        [ps [minimum [listed $lists setup_extracted]]] [ps [minimum [listed $lists setup_removed]]]]
}

lappend lines ""
lappend lines "Setup at the slow corner on the same endpoints: the gain between the estimates with and without the hold"
lappend lines "buffers, the worst slack now (extracted) and the worst without the buffers (estimated)"
set format "%-15s %5s %11s %11s %8s %8s"
lappend lines [format $format class ends gain_median gain_least now_wst w/o_wst]
foreach row $setup_rows { lappend lines [format $format {*}$row] }

lappend lines ""
lappend lines "Macro clock pins against the flops that launch into the macro's inputs, early arrivals at the fast"
lappend lines "corner. The offset is the macro clock's arrival less the launching flops' median, so a positive offset"
lappend lines "means that the macro is clocked later. Hold now and setup are extracted, hold without the buffers is"
lappend lines "estimated."
set format "%-40s %6s %7s %7s %7s %9s %7s %7s %5s %7s"
lappend lines [format $format clock_pin inputs clock launch offset launches now_wst w/o_wst w/o<0 setup]
foreach row $macro_rows {
    lassign $row clock_pin arrival launches ends
    set lists [collect $ends]
    set launch [median $launches]
    set offset [expr {$launch eq "" ? "" : $arrival - $launch}]
    set spread [expr {$launch eq "" ? "-" : [format %.0f..%.0f [minimum $launches] [tcl::mathfunc::max {*}$launches]]}]
    lappend lines [format $format $clock_pin [llength $ends] [ps $arrival] [ps $launch] [ps $offset] $spread \
        [ps [minimum [listed $lists hold_extracted]]] [ps [minimum [listed $lists hold_removed]]] \
        [negatives [listed $lists hold_removed]] [ps [minimum [listed $lists setup_extracted]]]]
}

set handle [open $out_dir/hold_classes.txt w]
puts $handle [join $lines "\n"]
close $handle

# List the chains and the endpoints
set handle [open $out_dir/hold_chains.txt w]
puts $handle [format "%-15s %-12s %5s %8s %8s %-5s %-5s %s" class head size area_um2 slack from to "start -> end"]
foreach row [lsort -index 0 $chain_rows] {
    lassign $row class head size area slack start end start_clock end_clock
    puts $handle [format "%-15s %-12s %5d %8.3f %8s %-5s %-5s %s -> %s" $class $head $size $area [ps $slack] \
        [expr {$start_clock eq "" ? "-" : $start_clock}] [expr {$end_clock eq "" ? "-" : $end_clock}] $start $end]
}
close $handle

set names {hold_extracted hold_estimated hold_removed hold_removed_slow hold_aim hold_removed_aim setup_extracted
    setup_estimated setup_removed}
set handle [open $out_dir/hold_endpoints.txt w]
puts $handle [format "%-15s %s %s" class [join [lmap name $names { format %17s $name }]] endpoint]
dict for {end class} $endpoint_class {
    puts $handle [format "%-15s %s %s" $class [join [lmap name $names { format %17s [ps [reading $name $end]] }]] $end]
}
close $handle

puts "hold: wrote hold_classes.txt, hold_chains.txt and hold_endpoints.txt in $out_dir"
foreach line $summary { puts "hold: $line" }
