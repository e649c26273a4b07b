# hylia_bf clock tree

set block [ord::get_db_block]
set sram_masters [list $beam_master $image_master]

# Take the SRAM and partition clock pins off the core clock
# Left on, the tree builder puts the SRAMs and partitions on one macro tree and deepens the register tree to match
# the partitions' insertion delay, from 546 to 732 ps at the slow corner. Both kinds are joined to the register tree
# once it is built.
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $sram_masters} {
        lappend sram_pins [$inst findITerm clk]
    } elseif {$master eq $partition_master} {
        lappend partition_pins [$inst findITerm clk]
    } else {
        continue
    }
    [$inst findITerm clk] disconnect
}
puts "clock: [llength $sram_pins] SRAM and [llength $partition_pins] partition clock pins detached"

# Build the core and fabric trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
    {*}$tree_skew_args
set_propagated_clock [all_clocks]

# Place the leaf buffers and the gated branches among their loads
# The legalizer keeps cells out of a guide unless they belong to its group, and the tree's buffers join none. The
# tree builder therefore left them at the guides' edges, and 190 piled up under the beam row's south edge, 15 to
# 70 um from their registers. Each leaf buffer, and each buffer behind a clock gate, goes to the centre of its
# loads and joins the guide there, the leaves first. The main tree above the leaves stays as it was balanced.
set moves {}
foreach cell [get_cells clkbuf_*] {
    set name [get_full_name $cell]
    if {[string match clkbuf_leaf_* $name]} {
        lappend moves [list 99 $name]
    } elseif {[regexp {^clkbuf_(\d+)_(\S*_)?u_} $name -> level]} {
        lappend moves [list $level $name]
    }
}
foreach move [lsort -integer -decreasing -index 0 $moves] {
    set inst [$block findInst [lindex $move 1]]
    set centre [load_centre $inst]
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    join_guide $inst
}
detailed_placement
estimate_parasitics -placement
puts "clock: [llength $moves] leaf and gated branch buffers placed among their loads"
repair_clock_tree
estimate_parasitics -placement

# Time the ports from the built tree
read_constraints_after_tree $::env(FLOW_SDC)
time_plainly

# Find the nets of the core tree and the leaves, where buffers drive registers
set clock_root [[$block findBTerm clk] getNet]
set tree_nets {}
set leaves {}
set nets [list $clock_root]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            dict set tree_nets [$output getName] $inst
            lappend nets $output
        } elseif {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && $net ne $clock_root} {
            dict set leaves [$net getName] [net_driver $net]
        }
    }
}
puts "clock: [dict size $tree_nets] nets and [dict size $leaves] leaves on the core tree"

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc late_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Read the partitions' own insertion delay at the slow corner
# The view gives the earliest and latest register clock arrival behind the clock pin. The top's tree has to reach
# the pin earlier than its own register mean by the middle of the two.
set handle [open [block_view SS]]
set view [read $handle]
close $handle
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\[^\"\]*values\\(\"(\[0-9.\]+)" \
            $view -> insertion_$kind]} {
        error "no ${kind}_clock_tree_path in [block_view SS]"
    }
}
set insertion [expr {($insertion_min + $insertion_max) / 2}]
set target [mean_clock_arrival clk slow]
puts [format "clock: partition insertion %.1f to %.1f ps, register mean %.1f ps at the slow corner" \
    $insertion_min $insertion_max $target]

# Feed each partition from the clock port on a chain of its own
# The pins lie 180 to 360 um from the port. Each chain runs along the south band and up the port column beside its
# partition, with a strong buffer every 80 um, and the four chains share one buffer at the port, which keeps their
# wires off the port. The northern chains still take about 390 ps at the slow corner, more than the register tree
# leaves before the partitions' insertion delay, so the register tree is delayed below.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach iterm [$clock_root getITerms] {
    if {[$iterm isInputSignal]} { set tree_root $iterm }
}
set tree_head [get_pins "[[$tree_root getInst] getName]/[[$tree_root getMTerm] getName]"]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set south_y 10.0
set stage_length 80.0
set chain_heads {}
set clock_buffers {}
foreach iterm $partition_pins {
    $iterm connect $clock_root
    lassign [pin_centre $iterm] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set column_x [expr {$x < $port_x ? $x + 0.5 * $port_column + $halo : $x - 0.5 * $port_column - $halo}]
    set rise [expr {$y - $south_y}]
    set length [expr {abs($port_x - $column_x) + $rise}]
    set load [get_pins "[[$iterm getInst] getName]/clk"]
    for {set along 0.0} {$along < $length} {set along [expr {$along + $stage_length}]} {
        if {$along <= $rise} {
            set spot [list $column_x [expr {$y - $along}]]
        } else {
            set spot [list [expr {$column_x + ($along - $rise) * ($port_x > $column_x ? 1 : -1)}] $south_y]
        }
        set buffer [insert_buffer -load_pins $load -buffer_cell BUFx16f_ASAP7_75t_R -location $spot \
            -buffer_name partition_clock -net_name partition_clock]
        lappend clock_buffers $buffer
        set load [get_pins "[get_full_name $buffer]/A"]
    }
    dict set chain_heads [[$iterm getInst] getName] $load
    puts [format "clock: %s fed over %.0f um" [[$iterm getInst] getName] $length]
}
lappend clock_buffers [insert_buffer -load_pins [dict values $chain_heads] -buffer_cell BUFx24_ASAP7_75t_R \
    -location [list $port_x $south_y] -buffer_name partition_clock -net_name partition_clock]
detailed_placement
estimate_parasitics -placement

# Balance the chains and the register tree
# A chain whose partition registers come later than the register mean delays the whole register tree, and each
# chain is then padded until its registers reach the mean. The buffers of the chains are kept by dont_touch, so
# that repair leaves them.
proc partition_offsets {pins insertion} {
    set mean [mean_clock_arrival clk slow]
    lmap iterm $pins { expr {[late_arrival $iterm] + $insertion - $mean} }
}
proc delay_branch {head name} {
    set buffer [insert_buffer -load_pins $head -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name $name]
    lappend ::clock_buffers $buffer
    detailed_placement
    estimate_parasitics -placement
    get_pins "[get_full_name $buffer]/A"
}
set moves 0
while {[tcl::mathfunc::max {*}[partition_offsets $partition_pins $insertion]] > 10 && $moves < 8} {
    set tree_head [delay_branch $tree_head clock_delay]
    incr moves
}
puts "clock: register tree delayed by $moves buffers"
foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set head [dict get $chain_heads $name]
    set moves 0
    while {[lindex [partition_offsets [list $iterm] $insertion] 0] < -15 && $moves < 8} {
        set head [delay_branch $head partition_delay]
        incr moves
    }
    puts [format "clock: %s registers %+.1f ps from the register mean after %d delay buffers" $name \
        [lindex [partition_offsets [list $iterm] $insertion] 0] $moves]
}

foreach buffer $clock_buffers { set_dont_touch $buffer }

# Join each SRAM to the tree beside its nearest leaf
# Each SRAM gets a buffer of its own on the net that feeds the leaf, which puts it about level with the leaf's
# registers. Hung on the leaf itself, the 25 fF of the SRAM pin made the leaf's registers late, among them the
# column output's, whose inputs then took the hold buffers that broke their setup. Where the SRAM still comes later
# than the allowance, its buffer is moved up the tree one level at a time.
set target [mean_clock_arrival clk slow]
set allowance 20
set sram_buffers {}
foreach iterm $sram_pins {
    lassign [pin_centre $iterm] x y
    set best 1e12
    dict for {name driver} $leaves {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} { set best $distance; set chosen $driver }
    }
    $iterm connect [[$chosen findITerm A] getNet]
    set sram [[$iterm getInst] getName]
    set buffer [insert_buffer -load_pins [get_pins $sram/clk] -buffer_cell BUFx8_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clock -net_name sram_clock]
    lappend sram_buffers $buffer
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    detailed_placement
    estimate_parasitics -placement
    set late [expr {[late_arrival $iterm] - $target}]
    set moves 0
    while {$late > $allowance} {
        set driver [net_driver [$input getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        incr moves
        estimate_parasitics -placement
        set late [expr {[late_arrival $iterm] - $target}]
    }
    puts [format "clock: %s on %s, %+.1f ps from the register mean after %d moves" \
        $sram [[$input getNet] getName] $late $moves]
}
foreach buffer $sram_buffers { set_dont_touch $buffer }
read_constraints_after_tree $::env(FLOW_SDC)

# Order the spine's scan flops by clock leaf
# The head, tail and partition entry flops of every chain stay, at the same price as in the partition.
# SCAN_ORDER=location keeps the chains in the order stitched after placement.
if {$::env(FLOW_SCAN_ORDER) eq "leaf"} {
    scan_order_by_leaf 3.0
    estimate_parasitics -placement

    # Buffer the restitched scan nets before setup repair, which would otherwise mend their long hops by sizing
    repair_design
    estimate_parasitics -placement
}

# Repair setup with scan held off
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners, shift paths included
# Every SRAM input needs 50 ps of hold, which takes several buffers an input.
repair_hold $hold_margin
detailed_placement
estimate_parasitics -placement
