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

# Remove the tie cells and buffers that drive nothing any more
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match TIE* $master] && ![string match BUF* $master]} return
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
# Returns a dict: flops (the scan flops in order), blocks (partition pins passed, as INST/scan_in[c]),
# ended (1 if the tail port was reached).
proc scan_chain_walk {block number} {
    set head [$block findBTerm "scan_in\[$number\]"]
    set tail [$block findBTerm "scan_out\[$number\]"]
    set walk [dict create flops {} blocks {} ended 0]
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
