# Clock tree and routing helpers

# Read the layout tool's own options
source $::env(FLOW_HOOKS)

# Share the machine
# Every stage from the clock tree on uses the same count, so that its runs repeat.
set threads 6
set_thread_count $threads

# Clock wires are priced as M5, where the tree is routed
# The platform's estimate for clock wires takes 51 ohm/um, about three times M5's.
set clock_layer M5

# Fill the rows with plain fillers of every Vt
# They are placed after detailed routing, where decap cells could break spacing to the wires on M1. A gap needs a
# filler of its neighbours' Vt implant, so every flavour is offered.
set fill_cells {}
foreach vt $vt_tags { lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set extraction_rules $platform_dir/rcx_patterns.rules

# Read both corners' Liberty, cells and macros
# Setup is repaired at the slow corner and hold at the fast one, so both stay loaded in every stage.
proc read_corner_views {macro_libs} {
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach lib [corner_liberty $tag] { read_liberty -corner $corner $lib }
        foreach lib $macro_libs { read_liberty -corner $corner $lib }
        if {[info exists ::block_views]} { read_liberty -corner $corner [block_view $tag] }
    }
}

# Timing view of the hardened partitions at one corner
# From the clock tree on, the top is timed on the routed partition's views, in the folder that FLOW_BLOCK_DIR names.
proc block_view {tag} {
    set view [dict get $::block_views $tag]
    if {[info exists ::env(FLOW_BLOCK_DIR)]} { set view $::env(FLOW_BLOCK_DIR)/[file tail $view] }
    return $view
}

# Load a stage's database for timing
proc load_stage {db sdc} {
    read_db $db
    read_corner_views $::macro_libs
    read_constraints $sdc
    read_wire_model
    set_wire_rc -clock -layer $::clock_layer
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Extract the routed wires and time them
# The extraction reaches the timer only through a SPEF file, read once for each corner.
proc extract_and_time {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Time the ports from the built tree
# The constraints set their port budgets from the mean clock arrival at the registers once the tree is built.
proc read_constraints_after_tree {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

# Buffer each input port that meets logic directly
# Setup repair takes out the port buffers that placement left, so each new buffer is kept by dont_touch. A buffer
# at a port beside a guide joins the guide, because the legalizer would push it out of the guide's box: the south
# band's port buffers had stood up to 60 um from their ports, behind chains of long-wire buffers.
proc buffer_input_ports {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set name [$bterm getName]
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        join_guide [$block findInst [get_full_name $buffer]] $::guide_reach
        puts "port: buffer [get_full_name $buffer] after $name"
        incr count
    }
    detailed_placement
    puts "port: $count input ports buffered"
}

# Buffer each output port that logic drives directly
# Sign-off wants a buffer at every port that switches. With the repairs on the plain reading no hold buffer came
# before two of the partition's scan outputs, which their last flops then drove themselves.
proc buffer_output_ports {buffer_cell} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]]} continue
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        join_guide [$block findInst [get_full_name $buffer]] $::guide_reach
        incr count
    }
    detailed_placement
    puts "port: $count output ports buffered"
}

# Find the clock gate that drives each register file clock pin
# Returns a flat list of gate and pin pairs.
proc macro_clock_gates {pins} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set gate [net_driver [$iterm getNet]]
            if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
                error "[$inst getName]/$pin is not driven by a clock gate"
            }
            lappend pairs $gate $iterm
        }
    }
    return $pairs
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Take the register files' clock pins off their gates
# Left on, the tree builder balances each file's branch on its own, which puts a whole extra level into the tree.
proc detach_macro_clocks {pairs} {
    set detached {}
    foreach {gate iterm} $pairs {
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
    }
    puts "clock: [expr {[llength $detached] / 2}] register file clock pins detached"
    return $detached
}

proc attach_macro_clocks {detached} {
    foreach {iterm net} $detached { $iterm connect $net }
    puts "clock: [expr {[llength $detached] / 2}] register file clock pins attached"
}

# Hang each register file's clock gate on the register tree
# The gate's clock input first sits on a leaf net, where the gate delay makes the file late against the registers.
# Each gate is moved up the tree, one buffer at a time, until its file's clock arrives no more than the allowance
# after the mean register arrival at the slow corner.
proc hang_macro_clocks {pairs allowance} {
    set target [mean_clock_arrival clk slow]
    foreach {gate iterm} $pairs {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set moves 0
        set late [expr {[get_property $pin arrival_max_rise] - $target}]
        while {$late > $allowance} {
            set clock_input [$gate findITerm CLK]
            set buffer [net_driver [$clock_input getNet]]
            if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} break
            $clock_input disconnect
            $clock_input connect [[$buffer findITerm A] getNet]
            incr moves
            estimate_parasitics -placement
            set late [expr {[get_property $pin arrival_max_rise] - $target}]
        }
        puts [format "clock: %s %+.1f ps from the register mean after %d moves" [get_full_name $pin] $late $moves]
    }
}

# Report skew and latency by corner
proc report_clock_arrivals {file} {
    set handle [open $file w]
    foreach corner {slow fast} {
        puts $handle "corner $corner"
        with_output_to_variable text { report_clock_skew -corner $corner }
        puts $handle $text
        with_output_to_variable text { report_clock_latency -corner $corner }
        puts $handle $text
    }
    close $handle
}

# Count the cells that hold repair added
proc count_hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    puts "figure: hold_buffers $count"
    return $count
}

# Worst slack of one corner, in ps
# The report gives one line a path group, and the worst of them counts.
proc corner_slack {corner delay} {
    with_output_to_variable text { report_checks -scenes $corner -path_delay $delay -format slack_only }
    set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+} $text]
    if {![llength $slacks]} { return "none" }
    return [tcl::mathfunc::min {*}$slacks]
}

# Report setup and hold paths and figures by corner
# Setup is read as in the functional mode, with scan_en held low. Hold is read with scan_en free, so that the
# shift paths count too.
proc report_corner_paths {dir} {
    set_case_analysis 0 [get_ports scan_en]
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
            > $dir/setup_paths_$corner.txt
        puts "figure: setup_wns_${corner}_ps [corner_slack $corner max]"
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew capacitance fanout} \
            > $dir/hold_paths_$corner.txt
        puts "figure: hold_wns_${corner}_ps [corner_slack $corner min]"
    }
}

# Report the stage's figures in the functional mode
proc report_stage_figures {file} {
    set_case_analysis 0 [get_ports scan_en]
    report_figures $file
    unset_case_analysis [get_ports scan_en]
}

# Reach of a guide for a port buffer, in um
set guide_reach 5.0

# Put a new cell into the guide whose box holds its location
# The legalizer keeps cells outside a guide unless they belong to its group, so the tree's buffers, which join no
# group, were pushed to the guides' edges and piled up there. A cell within reach (um) of a guide's box is moved
# onto its edge and joins it too.
proc join_guide {inst {reach 0.0}} {
    if {[$inst getGroup] ne "NULL"} return
    set block [ord::get_db_block]
    set limit [expr {round($reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
            if {abs($inside_x - $x) + abs($inside_y - $y) > $limit} continue
            $inst setLocation $inside_x $inside_y
            [$block findGroup [$region getName]] addInst $inst
            return
        }
    }
}

# Centre of the pins that a cell's output drives, in database units
proc load_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
