# bf_part settings

set top bf_part
set lanes 8

# Macros
set window_master fakeregfile_128x64
set delay_master fakeregfile_32x46
set macro_lefs {}
set macro_libs {}
foreach master [list $window_master $delay_master] {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Floorplan targets
# The core is sized for the utilization of the routed partition. The clock tree and the repairs grow the cell
# area after synthesis 1.11 times (run 009, with repairs on the plain reading), so the synthesized area is scaled by
# cell_growth first. Under the aim it was 1.20 (run 005).
# FLOW_CELL_GROWTH replaces it for a trial run, and 1.0 sizes the core from the synthesized area alone.
set utilization 0.54
set cell_growth [expr {[info exists ::env(FLOW_CELL_GROWTH)] ? double($::env(FLOW_CELL_GROWTH)) : 1.11}]
set height_over_width 1.5
set halo 2.0
set pin_half_span 35.0

# Grids
# Widths are whole multiples of 0.432 um (sites and M5 tracks) so that the mirrored placements stay on the grids
# of the top, and heights of 2.16 um (rows and M4 tracks), which keeps the macros' M4 pins on tracks.
set x_grid 0.432
set y_grid 2.16

# Routing and supply layers
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Threshold voltages
# Setup repair takes SLVT cells freely, also on paths that meet. With the rule recover, the default, the clock
# tree and ECO stages swap every SLVT cell back to its LVT twin where the slack through it stays above a margin,
# and hold repair in the clock tree stage takes no SLVT cell. FLOW_SLVT=free leaves the repairs' choice as it is,
# for a trial run.
set slvt_cells *_ASAP7_75t_SL
set slvt_rule [expr {[info exists ::env(FLOW_SLVT)] ? $::env(FLOW_SLVT) : "recover"}]
if {$slvt_rule ni {free recover}} { error "FLOW_SLVT is $slvt_rule, not free or recover" }

# A swapped cell must keep its output slew under 300 ps, 20 ps inside the cells' limit, because the finishing
# stage's extraction read one swapped net 0.9 ps over the limit that the ECO stage's own reading met.
set recover_slew_limit 300.0

# Worst setup slack through the signal pins of an instance
proc instance_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isClocked] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst output slew of an instance
proc output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} continue
        set worst [expr {max($worst, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    return $worst
}

# Swap SLVT cells to LVT where the slack allows
# The cells are taken from the most slack down, and each swap is timed at once and undone if the slack through the
# cell falls under the margin or its output slew rises over recover_slew_limit. A swap also slows the other loads
# of its driver and weakens the net it drives, so the swapped cells on every net of a path that ends under the
# margin, and on every net over its slew or load limit, are then put back. The twins share the footprint and
# pins, so routed wires stay as they are. Clock gates are left in SLVT.
proc recover_lvt {margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regsub {_SL$} [$master getName] {_L} twin_name] || [string match ICG* $twin_name]} continue
        if {[$inst isDoNotTouch]} continue
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} { lappend candidates [list [instance_slack $inst] $inst $twin $master] }
    }
    set swapped {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst twin master
        if {$slack < $margin} break
        $inst swapMaster $twin
        if {[instance_slack $inst] < $margin || [output_slew $inst] > $::recover_slew_limit} {
            $inst swapMaster $master
        } else {
            dict set swapped [$inst getName] $master
        }
    }
    puts [format "vt: %d swapped by their own slack, worst setup slack %.1f ps" [dict size $swapped] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]

    # Collect the pins before any swap, which voids the paths found
    set restored 0
    for {set round 0} {$round < 20} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] { lappend pins [get_full_name $pin] }
        }
        with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators -verbose }
        foreach {line pin} [regexp -all -inline -line {^Pin (\S+)} $limits] { lappend pins $pin }
        set undone [put_back_slvt $pins swapped]
        incr restored $undone
        if {!$undone} break
    }
    puts [format "vt: %d of %d SLVT cells swapped to LVT, %d of them put back, worst setup slack %.1f ps" \
        [expr {[dict size $swapped] + $restored}] [llength $candidates] $restored [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Put back the swapped cells on the nets of the given pins
proc put_back_slvt {pins swapped_name} {
    upvar 1 $swapped_name swapped
    set block [ord::get_db_block]
    set names {}
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] { dict set names [[$load getInst] getName] 1 }
    }
    set count 0
    foreach name [dict keys $names] {
        if {![dict exists $swapped $name]} continue
        [$block findInst $name] swapMaster [dict get $swapped $name]
        dict unset swapped $name
        incr count
    }
    return $count
}

# Share of SLVT cells among the standard cells, taps and fill left out
proc report_slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    puts [format "figure: slvt_cells %d" $slvt]
    puts [format "figure: slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
}

# Placement
set place_density 0.65
set scan_chains 8
set scan_chain_limit 1000

# Threads
# FLOW_THREADS replaces the flow's own count, for runs that share the machine.
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
    set_thread_count $threads
}
