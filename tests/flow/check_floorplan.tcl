# Floorplan and scan check

# Read the level's settings and its placed DEF
set level $::env(CHECK_LEVEL)
source flow/lib/settings.tcl
source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/$level/setup.tcl
read_physical $macro_lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} { puts "pass $text" }
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Routing layers in the settings
set limits [dict create bf_part {M2 M6 M6} hylia_bf {M2 M7 M9}]
lassign [dict get $limits $level] low high supply
if {$min_routing_layer ne $low || $max_routing_layer ne $high || $supply_pin_layer ne $supply} {
    fault "layers: the flow routes $min_routing_layer to $max_routing_layer with supply pins on $supply_pin_layer, the target is $low to $high and $supply"
} else {
    pass "layers: signals $low to $high, supply pins on $supply"
}

# Pins on their edges and layers
set top_level [[ord::get_db_tech] findLayer $high]
set wrong_layer {}
set wrong_side {}
set far {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply_pin [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply_pin} {
                if {[$layer getName] ne $supply} { lappend wrong_layer "$name on [$layer getName]" }
                continue
            }
            if {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} { lappend wrong_layer "$name on [$layer getName]" }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set side [expr {[$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
            if {$level eq "bf_part"} {
                if {$side ne "east"} { lappend wrong_side "$name ($side)" }
                set middle [expr {([$die yMin] + [$die yMax]) / 2}]
                if {abs($y - $middle) > $pin_half_span * $dbu} { lappend far "$name ([format %.1f [um [expr {$y - $middle}]]] um)" }
            } else {
                set wanted [expr {[regexp {^(beam_|col_)} $name] ? "north" : "south"}]
                if {$side ne $wanted} { lappend wrong_side "$name ($side, not $wanted)" }
            }
        }
    }
}
if {[llength $wrong_layer]} { fault "pin layers: [lrange $wrong_layer 0 5]" } else { pass "pin layers: signals up to $high, supplies on $supply" }
if {[llength $wrong_side]} { fault "pin sides: [llength $wrong_side] pins on the wrong edge, such as [lrange $wrong_side 0 5]" } else { pass "pin sides: every pin on its edge" }
if {$level eq "bf_part"} {
    if {[llength $far]} { fault "pin span: [llength $far] pins beyond $pin_half_span um of the midpoint, such as [lrange $far 0 5]" } else { pass "pin span: within $pin_half_span um of the east edge's midpoint" }
}

# Macro orientation and the side that their pins face
# The register files and SRAMs have their pins on the left edge of the LEF, so R0 and MX face west and MY and
# R180 face east. Nothing may turn by 90 degrees, and R180 or MX stand only where a list of the level allows it.
set turned {}
set facing {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { lappend turned "[$inst getName] ($orient)" }
    set box [$inst getBBox]
    set east 0
    set west 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] >= [$box xMax] - 1} { incr east } elseif {[$pin xMin] <= [$box xMin] + 1} { incr west }
    }
    if {$level eq "bf_part" && ($west || !$east)} { lappend facing "[$inst getName] ($west pins face west)" }
}
if {[llength $turned]} { fault "macro orientation: [lrange $turned 0 5]" } else { pass "macro orientation: [llength $macros] macros N or FN" }
if {[llength $facing]} { fault "macro pins: [lrange $facing 0 5] do not face the lanes" } elseif {$level eq "bf_part"} { pass "macro pins: every register file faces the lanes" }

# Partitions of the top: two on each side, the east pair the mirror of the west pair
if {$level eq "hylia_bf"} {
    set boxes {}
    set orients {}
    foreach name $partitions {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![$inst isPlaced]} { fault "partitions: $name is not placed"; continue }
        dict set boxes $name [$inst getBBox]
        dict set orients $name [$inst getOrient]
        set box [$inst getBBox]
        set facing [expr {$name in {u_part_sw u_part_nw} ? [$box xMax] : [$box xMin]}]
        set away 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {[$pin xMin] > $facing || [$pin xMax] < $facing} { incr away }
        }
        if {$away} { fault "partitions: $away pins of $name are off the edge that faces the spine" }
        if {[$box xMin] % round($x_grid * $dbu) || [$box yMin] % round($y_grid * $dbu)} {
            fault [format "partitions: %s at (%.3f, %.3f) is off the %.3f x %.3f um grid of sites and tracks" \
                $name [um [$box xMin]] [um [$box yMin]] $x_grid $y_grid]
        }
    }
    if {[dict size $boxes] == 4} {
        set wrong {}
        set channels {}
        foreach {name orient} {u_part_sw R0 u_part_nw R0 u_part_se MY u_part_ne MY} {
            if {[dict get $orients $name] ne $orient} {
                lappend wrong "$name is [dict get $orients $name], not $orient"
            }
        }
        foreach {west east} {u_part_sw u_part_se u_part_nw u_part_ne} {
            set w [dict get $boxes $west]
            set e [dict get $boxes $east]
            if {[$w yMin] != [$e yMin] || [$w dx] != [$e dx] || [$w xMin] - [$die xMin] != [$die xMax] - [$e xMax]} {
                lappend wrong "$east is no mirror of $west about the die's north-south axis"
            }
            if {[$w xMin] - [$die xMin] > 2 * $x_grid * $dbu || [$die xMax] - [$e xMax] > 2 * $x_grid * $dbu} {
                lappend wrong "$west or $east is not at the die's edge"
            }
        }
        foreach {south north} {u_part_sw u_part_nw u_part_se u_part_ne} {
            set s [dict get $boxes $south]
            set n [dict get $boxes $north]
            if {[$s xMin] != [$n xMin]} { lappend wrong "$north does not stand over $south" }
            set gap [um [expr {[$n yMin] - [$s yMax]}]]
            if {$gap < 0 || $gap > $partition_channel_limit} {
                lappend wrong [format "channel between %s and %s is %.3f um, the limit is %.1f um" \
                    $south $north $gap $partition_channel_limit]
            } else {
                lappend channels [format %.3f $gap]
            }
        }
        if {[llength $wrong]} {
            fault "partitions: [join $wrong {; }]"
        } else {
            pass "partitions: west pair N, east pair FN, mirrored, channels $channels um"
        }
    }

    # Room beside the pin side of every bank
    # A bank needs its pin channel free of other macros along its whole pin edge.
    set crowded {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        switch -- $master $beam_master { set need $beam_pin_channel } $image_master { set need $image_pin_channel } default continue
        set box [$inst getBBox]
        set east [expr {[$inst getOrient] in {MY R180}}]
        set free [expr {$east ? [$die xMax] - [$box xMax] : [$box xMin] - [$die xMin]}]
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$near yMax] <= [$box yMin] || [$near yMin] >= [$box yMax]} continue
            if {$east && [$near xMin] >= [$box xMax]} { set free [expr {min($free, [$near xMin] - [$box xMax])}] }
            if {!$east && [$near xMax] <= [$box xMin]} { set free [expr {min($free, [$box xMin] - [$near xMax])}] }
        }
        if {[um $free] < $need} { lappend crowded [format "%s (%.2f um, needs %.1f)" [$inst getName] [um $free] $need] }
    }
    if {[llength $crowded]} {
        fault "pin channels: [llength $crowded] banks without room on their pin side, such as [lrange $crowded 0 3]"
    } else {
        pass "pin channels: at least $beam_pin_channel um beside every beam bank and $image_pin_channel um beside every image bank"
    }
}

# Halos: no cell within the keep-out of a macro
if {$halo != 2.0} { fault "halo: the flow keeps $halo um around macros, the target is 2 um" }
set keep [expr {round($halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set hard [$macro getBBox]
        if {[$box xMax] > [$hard xMin] - $keep && [$box xMin] < [$hard xMax] + $keep && [$box yMax] > [$hard yMin] - $keep && [$box yMin] < [$hard yMax] + $keep} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }
}
if {[llength $intruders]} { fault "halos: [llength $intruders] cells inside a 2 um keep-out, such as [lrange $intruders 0 3]" } else { pass "halos: no cell within 2 um of a macro" }

# Utilization of the partition
# The floorplan sizes the core for 54% of routed cells, from the synthesized cell area grown by cell_growth, so
# the placed cells lie between the synthesized area and the routed one. The lowest placed utilization that fits
# the sizing takes the placed cells as synthesized. Half a point above 54% is allowed for the snapping of the die
# to its grid.
if {$level eq "bf_part"} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set percent [expr {100 * ($cell_area + $macro_area) / $core_area}]
    set highest [expr {100 * $utilization + 0.5}]
    set lowest [expr {100 * $utilization * ($cell_area + $macro_area) / ($cell_growth * $cell_area + $macro_area)}]
    if {$utilization != 0.54} { fault "utilization: the flow sizes the core for [expr {100 * $utilization}]%, the target is 54%" }
    if {$cell_growth <= 1.0} { fault "utilization: the flow sizes the core from the synthesized cell area, not the routed one" }
    if {$percent < $lowest || $percent > $highest} {
        fault [format "utilization: %.1f%% of the core when placed, the sizing for 54%% routed allows %.1f to %.1f" \
            $percent $lowest $highest]
    } else {
        pass [format "utilization: %.1f%% of the core when placed, %.1f to %.1f for 54%% routed" $percent $lowest $highest]
    }
}

# Scan chains: walk each from scan_in[n] to scan_out[n], through buffers, inverters and partition chains
# A partition's chain counts with the length that its abstract records, and runs on the core clock.
set block_chains {}
if {[info exists partition_chains]} { set block_chains [read_chain_lengths $partition_chains] }
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set chains 0
set lengths {}
set long_chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set walk [scan_chain_walk $block $chain]
    set members [dict get $walk flops]
    set count [llength $members]
    set domains {}
    foreach inst $members {
        dict set domains [clock_root [$inst findITerm CLK]] 1
        dict incr flops [$inst getName]
    }
    foreach pin [dict get $walk blocks] {
        regexp {scan_in\[(\d+)\]} $pin -> part_chain
        incr count [dict get $block_chains $part_chain]
        dict set domains clk 1
    }
    if {!$count} continue
    if {![dict get $walk ended]} { fault "scan chain $chain: broken after $count flops"; continue }
    incr chains
    lappend lengths $count
    if {$count > $scan_chain_limit} { lappend long_chains $chain }
    if {[dict size $domains] != 1} { fault "scan chain $chain: mixes clock domains [dict keys $domains]" }
    set last [lindex [concat [list {}] $members] end]
    if {![llength [dict get $walk blocks]] && $last ne "" && [first_sync_stage $last]} {
        fault "scan chain $chain: ends on the synchroniser stage [$last getName]"
    }
}
if {[llength $long_chains]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    fault "scan chains: [llength $long_chains] hold more than $scan_chain_limit flops, the longest $longest (chains $long_chains)"
}
if {$chains} {
    set unchained [llength [lmap {name seen} $flops { if {$seen} continue; set name }]]
    if {$chains != $scan_chains} { fault "scan: $chains chains stitched, the target is $scan_chains" }
    if {$unchained} { fault "scan: $unchained scan flops on no chain" }
    if {$chains == $scan_chains && !$unchained} {
        pass "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
} else {
    puts "note: scan chains are not stitched yet"
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] targets missed"
    exit 1
}
puts "check_floorplan: every target met"
