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
