# Scan insertion

# Swap every flop for its scan twin
# DFFHQNxN and SDFHxN share size, QN output and clock pin, but the twin has two more pins, so each flop is
# rebuilt under its own name with the same connections. SE joins scan_en at once, and SI stays open until the
# chains are stitched after the first placement.
proc scan_swap {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
        set twin [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
        if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    set left {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend left "[$inst getName] ($master)" }
    }
    if {[llength $left]} { error "scan_swap: flops without a scan twin: [lrange $left 0 9]" }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Trace a clock pin back to the clock port through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Stitch the chains by location
# Flops are grouped by clock domain, cut into bands from north to south, and ordered along each band as a
# serpentine of 5 um strips. The chain heads are scan_in[i] and the tails drive scan_out[i], whose tie cells go.
proc scan_stitch {chains limit {domains {}}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} { error "scan_stitch: no clock port behind [$inst getName]" }
        lassign [$inst getLocation] x y
        dict lappend flops $root [list $x $y $inst]
    }
    if {![llength $domains]} { set domains [list [dict keys $flops] $chains] }

    set strip [expr {5 * $dbu}]
    set chain 0
    foreach {domain count} $domains {
        if {![dict exists $flops $domain]} { error "scan_stitch: no flops on clock $domain" }
        set members [lsort -integer -decreasing -index 1 [dict get $flops $domain]]
        set total [llength $members]
        if {$total > $count * $limit} {
            puts "Warning: scan_stitch: $total flops on $domain need more than $count chains of at most $limit"
        }
        for {set band 0} {$band < $count} {incr band} {
            set first [expr {$band * $total / $count}]
            set last [expr {($band + 1) * $total / $count - 1}]
            set ordered {}
            foreach member [lrange $members $first $last] {
                lassign $member x y inst
                set lane [expr {$y / $strip}]
                set key [expr {$lane % 2 ? -$x : $x}]
                lappend ordered [list $lane $key $inst]
            }
            set ordered [lsort -integer -index 1 $ordered]
            set ordered [lsort -integer -decreasing -index 0 $ordered]
            stitch_chain $block $chain [lmap member $ordered { lindex $member 2 }]
            incr chain
        }
    }
    puts "scan: $chain chains stitched"
}

# Join one chain from scan_in[n] through the flops to scan_out[n]
proc stitch_chain {block number flops} {
    set head [$block findBTerm "scan_in\[$number\]"]
    set tail [$block findBTerm "scan_out\[$number\]"]
    if {$head eq "NULL" || $tail eq "NULL"} { error "stitch_chain: no scan_in or scan_out port for chain $number" }
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$number"]
        $head connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # Free the port from its constant driver
    set old [$tail getNet]
    $tail disconnect
    remove_dead_drivers $old
    $tail connect $net
    puts "scan: chain $number holds [llength $flops] flops"
}

# Remove the tie cells and buffers, or cells of the given kinds, that drive nothing any more
proc remove_dead_drivers {net {kinds {TIE BUF}}} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp "^([join $kinds |])" $master]} return
            set input [$inst findITerm A]
            if {$input ne "NULL"} { set next [$input getNet]; $input disconnect }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Find the next scan input behind a net
# The chain is followed through buffers and inverters. A hardened partition's scan_in pin counts as the next
# stop, and the walk goes on at its own scan_out pin of the same index. Returns {tail {}}, {flop INST},
# {block ITERM} or nothing.
proc scan_next {net tail} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        if {[lsearch -exact [$net getBTerms] $tail] >= 0} { return [list tail {}] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list flop $inst] }
            if {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} { return [list block $iterm] }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
        }
    }
    return {}
}

# Walk chain n from scan_in[n] to scan_out[n]
# Returns a dict: flops (the scan flops in order), blocks (partition pins passed, as INST/scan_in[c]), breaks (the
# count of flops before each of them), ended (1 if the tail port was reached).
proc scan_chain_walk {block number} {
    set head [$block findBTerm "scan_in\[$number\]"]
    set tail [$block findBTerm "scan_out\[$number\]"]
    set walk [dict create flops {} blocks {} breaks {} ended 0]
    if {$head eq "NULL" || $tail eq "NULL"} { return $walk }
    set net [$head getNet]
    set steps 0
    set limit [llength [$block getInsts]]
    while {$net ne "NULL" && $steps <= $limit} {
        incr steps
        set found [scan_next $net $tail]
        if {![llength $found]} break
        lassign $found kind item
        if {$kind eq "tail"} { dict set walk ended 1; break }
        if {$kind eq "flop"} {
            dict lappend walk flops $item
            set net [[$item findITerm QN] getNet]
        } else {
            set inst [$item getInst]
            set name [[$item getMTerm] getName]
            dict lappend walk blocks "[$inst getName]/$name"
            dict lappend walk breaks [llength [dict get $walk flops]]
            set net [[$inst findITerm [string map {scan_in scan_out} $name]] getNet]
        }
    }
    return $walk
}

# Count the flops of each stitched chain
proc scan_chain_lengths {} {
    set block [ord::get_db_block]
    set lengths {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set walk [scan_chain_walk $block $chain]
        if {![dict get $walk ended]} { error "scan_chain_lengths: chain $chain does not reach scan_out\[$chain\]" }
        lappend lengths $chain [llength [dict get $walk flops]]
    }
    return $lengths
}

# Read the chain lengths that a partition's abstract records
proc read_chain_lengths {file} {
    set handle [open $file]
    set lengths {}
    foreach line [split [string trim [read $handle]] "\n"] {
        lassign $line chain length
        dict set lengths $chain $length
    }
    close $handle
    return $lengths
}

# Stitch the top's chains through the partitions
# Chain 8p+c of the top runs through chain c of partition p (in the order of the partitions list), as the RTL
# already wires scan_in. The spine's flops of the core clock are shared out so that the longest chain is as short
# as possible, the northern partitions' chains taking the northern flops. The fabric clock's flops form their own
# chain.
# The scan pins are timed in the functional mode too, against the port budgets and the partition's timing view.
# So every chain starts and ends on one of the southernmost flops, next to the scan pins, and enters a partition
# from the spine flop nearest to that partition's scan_in pin. No chain ends on a synchroniser's first stage.
proc scan_stitch_top {chain_file partitions chains limit fabric_chain} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lengths [read_chain_lengths $chain_file]
    set per_partition [dict size $lengths]

    # Group the spine's flops by clock
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni {clk hclk}} { error "scan_stitch_top: [$inst getName] is clocked from '$root'" }
        lassign [$inst getLocation] x y
        dict lappend flops $root [list $x $y $inst]
    }

    # Give each core chain its partition segment and its place from north to south
    set segments {}
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {$chain == $fabric_chain} continue
        set index [expr {$chain / $per_partition}]
        if {$index < [llength $partitions]} {
            set inst [$block findInst [lindex $partitions $index]]
            set part_chain [expr {$chain % $per_partition}]
            dict set segments $chain [list $inst $part_chain [dict get $lengths $part_chain]]
            lassign [$inst getLocation] x y
            lappend order [list $chain $y]
        } else {
            lappend order [list $chain [expr {[[$block getCoreArea] yMax] / 2}]]
        }
    }
    set order [lmap item [lsort -integer -decreasing -index 1 $order] { lindex $item 0 }]

    # Reserve a head and a tail flop for each chain among the southernmost flops, next to the scan pins
    set heads {}
    set tails {}
    set members {}
    foreach member [lsort -integer -index 1 [dict get $flops clk]] {
        set inst [lindex $member 2]
        if {[llength $tails] < [llength $order] && ![first_sync_stage $inst]} {
            lappend tails $inst
        } elseif {[llength $heads] < [llength $order]} {
            lappend heads $inst
        } else {
            lappend members $member
        }
    }

    # Reserve for each partition chain the flop nearest to its scan_in pin, which enters the partition
    set entries {}
    dict for {chain segment} $segments {
        lassign $segment inst part_chain
        set box [[$inst findITerm "scan_in\[$part_chain\]"] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set best -1
        set best_distance -1
        set index 0
        foreach member $members {
            lassign $member x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        dict set entries $chain [lindex $members $best 2]
        set members [lreplace $members $best $best]
    }
    set members [lsort -integer -decreasing -index 1 $members]

    # Find the smallest chain length that takes every spine flop of the core clock
    set spine [expr {[llength $members] + [llength $heads] + [llength $tails] + [dict size $entries]}]
    set share 0
    while 1 {
        set room 0
        foreach chain $order {
            set taken [expr {[dict exists $segments $chain] ? [lindex [dict get $segments $chain] 2] : 0}]
            set fixed [expr {[dict exists $entries $chain] ? 3 : 2}]
            incr room [expr {max($fixed, $share - $taken)}]
        }
        if {$room >= $spine} break
        incr share
    }

    # Share the other flops out in bands from north to south, each a serpentine of 5 um strips
    set strip [expr {5 * $dbu}]
    set first 0
    set longest 0
    foreach chain $order head $heads tail $tails {
        set taken [expr {[dict exists $segments $chain] ? [lindex [dict get $segments $chain] 2] : 0}]
        set fixed [expr {[dict exists $entries $chain] ? 3 : 2}]
        set count [expr {min(max($fixed, $share - $taken) - $fixed, [llength $members] - $first)}]
        set band [serpentine [lrange $members $first [expr {$first + $count - 1}]] $strip]
        incr first $count
        set elements [lmap flop [concat [list $head] $band] { list flop $flop }]
        if {[dict exists $segments $chain]} {
            lassign [dict get $segments $chain] inst part_chain
            lappend elements [list flop [dict get $entries $chain]] [list block $inst $part_chain]
        }
        lappend elements [list flop $tail]
        stitch_elements $block $chain $elements
        set longest [expr {max($longest, $taken + $count + $fixed)}]
    }
    if {$longest > $limit} {
        puts "Warning: scan_stitch_top: the longest chain holds $longest flops, more than $limit"
    }

    # Stitch the fabric chain, ending on its southernmost flop
    set fabric [lsort -integer -index 1 [dict get $flops hclk]]
    set tail {}
    foreach member $fabric {
        if {![first_sync_stage [lindex $member 2]]} { set tail $member; break }
    }
    set rest [lsearch -all -inline -not -exact $fabric $tail]
    set elements [lmap flop [serpentine $rest $strip] { list flop $flop }]
    lappend elements [list flop [lindex $tail 2]]
    stitch_elements $block $fabric_chain $elements
    puts "scan: [llength $order] core chains of at most $longest flops and one fabric chain stitched"
}

# Tell a synchroniser's first stage by its name
proc first_sync_stage {inst} {
    regexp {sync[^.]*\.stage1} [$inst getName]
}

# Order flops as a serpentine of horizontal strips, from north to south
proc serpentine {members strip} {
    set ordered {}
    foreach member $members {
        lassign $member x y inst
        set lane [expr {$y / $strip}]
        lappend ordered [list $lane [expr {$lane % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -decreasing -index 0 $ordered]
    return [lmap member $ordered { lindex $member 2 }]
}

# Join one chain from scan_in[n] through flops and partition chains to scan_out[n]
proc stitch_elements {block number elements} {
    set head [$block findBTerm "scan_in\[$number\]"]
    set tail [$block findBTerm "scan_out\[$number\]"]
    if {$head eq "NULL" || $tail eq "NULL"} { error "stitch_elements: no scan_in or scan_out port for chain $number" }
    set net [$head getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$number"]
        $head connect $net
    }
    set flops 0
    foreach element $elements {
        lassign $element kind inst part_chain
        if {$kind eq "flop"} {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            incr flops
        } else {
            set input [$inst findITerm "scan_in\[$part_chain\]"]
            set old [$input getNet]
            if {$old ne $net} {
                $input disconnect
                if {$old ne "NULL"} { remove_dead_drivers $old }
                $input connect $net
            }
            set output [$inst findITerm "scan_out\[$part_chain\]"]
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_$number"]
            $output connect $net
        }
    }

    # Free the port from its constant driver
    set old [$tail getNet]
    $tail disconnect
    remove_dead_drivers $old
    $tail connect $net
    set through [expr {[llength $elements] > $flops ? " and a partition chain" : ""}]
    puts "scan: chain $number holds $flops spine flops$through"
}

# Order every chain by clock leaf
# The chains are stitched before the tree exists, so neighbours in a chain often hang on different leaves, and the
# skew between leaves makes the shift paths miss hold. Once the tree is built, each run of flops between the ports
# and the partitions keeps its flops and its first and last flop, so the chain's ports, length and path through
# the partitions stay, and visits its flops leaf by leaf. The next leaf is the one nearest the last flop, where
# every ps by which it is clocked later than the leaf before counts as rise_cost um. A step to an earlier leaf is
# safe for hold, and setup in shift has ns to spare.
proc scan_order_by_leaf {rise_cost} {
    set block [ord::get_db_block]
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set walk [scan_chain_walk $block $chain]
        if {![dict get $walk ended]} { error "scan_order_by_leaf: chain $chain does not reach scan_out\[$chain\]" }
        set flops [dict get $walk flops]
        if {[first_sync_stage [lindex $flops end]]} {
            error "scan_order_by_leaf: chain $chain ends on the synchroniser stage [[lindex $flops end] getName]"
        }

        # Reorder each run between the ports and the partitions
        set order {}
        set start 0
        foreach end [concat [dict get $walk breaks] [llength $flops]] {
            set run [lrange $flops $start [expr {$end - 1}]]
            if {[llength $run] > 2} {
                set run [leaf_order $run $rise_cost]
                restitch_chain $block $run
            }
            lappend order {*}$run
            set start $end
        }
        check_chain_order $block $chain $flops $order
        if {$order eq $flops} continue
        lassign [chain_hops $flops] changes_before later_before length_before
        lassign [chain_hops $order] changes_after later_after length_after
        puts [format "scan: chain %d by leaf, %d to %d leaf changes (%d to %d to later leaves), %.0f to %.0f um" \
            $chain $changes_before $changes_after $later_before $later_after $length_before $length_after]
    }
}

proc clock_leaf {flop} {
    net_driver [[$flop findITerm CLK] getNet]
}

# Early clock arrival at a flop, in ps
proc clock_arrival {flop} {
    get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise
}

# Order one chain's flops leaf by leaf, from its first flop to its last
proc leaf_order {flops rise_cost} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # Group the flops between the ends by leaf
    set groups [dict create]
    set arrivals [dict create]
    foreach flop $flops {
        set leaf [clock_leaf $flop]
        dict set leaf_of $flop $leaf
        dict lappend arrivals $leaf [clock_arrival $flop]
        if {$flop ne $first && $flop ne $last} { dict lappend groups $leaf $flop }
    }
    dict for {leaf values} $arrivals { dict set arrival $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }

    # Keep the last flop's leaf for the end, unless the chain starts on it
    set final_group {}
    set final_leaf [dict get $leaf_of $last]
    if {$final_leaf ne [dict get $leaf_of $first] && [dict exists $groups $final_leaf]} {
        set final_group [dict get $groups $final_leaf]
        dict unset groups $final_leaf
    }

    # Visit the nearest leaf next, with later leaves priced up
    set segments [list [list $first]]
    set leaves [list [dict get $leaf_of $first]]
    while {[dict size $groups]} {
        set best ""
        set from [lindex $segments end end]
        set from_time [dict get $arrival [lindex $leaves end]]
        dict for {candidate members} $groups {
            lassign [nearest_flop $from $members] entry distance
            set rise [expr {[dict get $arrival $candidate] - $from_time}]
            set cost [expr {double($distance) / $dbu + $rise_cost * max(0.0, $rise)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $candidate
                set best_cost $cost
                set best_entry $entry
            }
        }
        set members [dict get $groups $best]
        lappend segments [untangle_path [nearest_path $best_entry [lsearch -all -inline -not -exact $members $best_entry]]]
        lappend leaves $best
        dict unset groups $best
    }

    # End on the last flop's leaf, walked back from the last flop
    lappend segments [lreverse [untangle_path [nearest_path $last $final_group]]]
    lappend leaves $final_leaf

    set times [lmap leaf $leaves { dict get $arrival $leaf }]
    concat {*}[shorten_leaf_order $segments $times $rise_cost]
}

# Price the step from the end of one leaf's path to the start of the next
proc leaf_step {from to from_time to_time rise_cost} {
    lassign [[lindex $from end] getLocation] x0 y0
    lassign [[lindex $to 0] getLocation] x1 y1
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu + $rise_cost * max(0.0, $to_time - $from_time)}
}

# Move single leaves' paths, turned or not, to where they cost least
# The nearest-neighbour order leaves some leaves behind, which it then reaches by long steps. The first and last
# paths stay where they are.
proc shorten_leaf_order {segments times rise_cost} {
    for {set pass 0} {$pass < 20} {incr pass} {
        set moved 0
        for {set index 1} {$index < [llength $segments] - 1} {incr index} {
            set segment [lindex $segments $index]
            set time [lindex $times $index]
            set before [lindex $segments $index-1]
            set after [lindex $segments $index+1]
            set before_time [lindex $times $index-1]
            set after_time [lindex $times $index+1]
            set saved [expr {[leaf_step $before $segment $before_time $time $rise_cost] +
                [leaf_step $segment $after $time $after_time $rise_cost] -
                [leaf_step $before $after $before_time $after_time $rise_cost]}]
            set rest [lreplace $segments $index $index]
            set rest_times [lreplace $times $index $index]
            set best ""
            for {set gap 0} {$gap < [llength $rest] - 1} {incr gap} {
                set left [lindex $rest $gap]
                set right [lindex $rest $gap+1]
                set left_time [lindex $rest_times $gap]
                set right_time [lindex $rest_times $gap+1]
                set kept [leaf_step $left $right $left_time $right_time $rise_cost]
                foreach candidate [list $segment [lreverse $segment]] {
                    set added [expr {[leaf_step $left $candidate $left_time $time $rise_cost] +
                        [leaf_step $candidate $right $time $right_time $rise_cost] - $kept}]
                    if {$added < $saved - 0.01 && ($best eq "" || $added < $best_added)} {
                        set best $gap
                        set best_added $added
                        set best_segment $candidate
                    }
                }
            }
            if {$best eq ""} continue
            set segments [linsert $rest $best+1 $best_segment]
            set times [linsert $rest_times $best+1 $time]
            incr moved
        }
        if {!$moved} break
    }
    return $segments
}

# Find the member nearest a flop: the member and its distance in database units
proc nearest_flop {flop members} {
    lassign [$flop getLocation] x y
    set best ""
    foreach member $members {
        lassign [$member getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    list $best $best_distance
}

# Walk from a flop through the members, always to the nearest one left
proc nearest_path {start members} {
    set path [list $start]
    while {[llength $members]} {
        set next [lindex [nearest_flop [lindex $path end] $members] 0]
        lappend path $next
        set members [lsearch -all -inline -not -exact $members $next]
    }
    return $path
}

# Shorten a path by turning parts of it round, keeping its first flop
proc untangle_path {path} {
    set count [llength $path]
    set points [lmap flop $path { $flop getLocation }]
    for {set pass 0} {$pass < 20} {incr pass} {
        set turned 0
        for {set start 0} {$start < $count - 2} {incr start} {
            lassign [lindex $points $start] ax ay
            lassign [lindex $points $start+1] bx by
            for {set end [expr {$start + 2}]} {$end < $count} {incr end} {
                lassign [lindex $points $end] cx cy
                set change [expr {abs($cx - $ax) + abs($cy - $ay) - abs($bx - $ax) - abs($by - $ay)}]
                if {$end < $count - 1} {
                    lassign [lindex $points $end+1] dx dy
                    set change [expr {$change + abs($dx - $bx) + abs($dy - $by) - abs($dx - $cx) - abs($dy - $cy)}]
                }
                if {$change >= 0} continue
                set path [concat [lrange $path 0 $start] [lreverse [lrange $path $start+1 $end]] [lrange $path $end+1 end]]
                set points [concat [lrange $points 0 $start] [lreverse [lrange $points $start+1 $end]] \
                    [lrange $points $end+1 end]]
                lassign [lindex $points $start+1] bx by
                incr turned
            }
        }
        if {!$turned} break
    }
    return $path
}

# Join the flops again in their new order, from the first flop on
# A scan input that a buffer or inverter fed is joined straight to the flop before, and the cells left without a
# load are removed.
proc restitch_chain {block order} {
    set idle {}
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
        set input [$flop findITerm SI]
        set net [[$previous findITerm QN] getNet]
        set old [$input getNet]
        if {$old eq $net} continue
        $input disconnect
        $input connect $net
        lappend idle [$old getName]
    }
    foreach name [lsort -unique $idle] {
        remove_dead_drivers [$block findNet $name] {BUF INV}
    }
}

# Check that a chain holds its flops in the given order, from scan_in[n] to scan_out[n]
proc check_chain_order {block chain flops order} {
    set walk [scan_chain_walk $block $chain]
    if {![dict get $walk ended]} { error "check_chain_order: chain $chain no longer reaches scan_out\[$chain\]" }
    if {[lsort [dict get $walk flops]] ne [lsort $flops]} {
        error "check_chain_order: chain $chain holds [llength [dict get $walk flops]] flops, not its [llength $flops]"
    }
    if {[dict get $walk flops] ne $order} { error "check_chain_order: chain $chain is not in the order given" }
}

# Count the leaf changes along a chain, those to a later leaf, and the distance between neighbours in um
proc chain_hops {flops} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set changes 0
    set later 0
    set length 0
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
        if {[clock_leaf $previous] ne [clock_leaf $flop]} {
            incr changes
            if {[clock_arrival $flop] > [clock_arrival $previous]} { incr later }
        }
        lassign [$previous getLocation] x0 y0
        lassign [$flop getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    list $changes $later [expr {double($length) / $dbu}]
}
