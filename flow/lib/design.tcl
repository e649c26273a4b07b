# Reading the design

# Read the technology, the cells and the level's macros
proc read_physical {macro_lefs} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
}

# Read one corner's Liberty, cells and macros
# A level with hardened partitions names their views by corner in block_views.
proc read_timing_views {corner macro_libs} {
    foreach lib [corner_liberty $corner] { read_liberty $lib }
    foreach lib $macro_libs { read_liberty $lib }
    if {[info exists ::block_views]} { read_liberty [dict get $::block_views $corner] }
}

# Read the constraints with strict queries
# Every query of the constraints must match something, so that a renamed port or register stops the run
# instead of leaving a constraint that covers nothing.
proc read_constraints {sdc} {
    set wrapped {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $wrapped {
        rename ::$command ::flow_loose_$command
        proc ::$command {args} [string map [list @CMD@ $command] {
            set found [::flow_loose_@CMD@ {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: @CMD@ $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message options]
    foreach command $wrapped {
        rename ::$command {}
        rename ::flow_loose_$command ::$command
    }
    if {$failed} { return -options $options $message }
}

# Read the wire model for estimates
proc read_wire_model {} {
    source $::platform_dir/setRC.tcl
}

# Write a stage's database and DEF
proc write_stage {dir top} {
    file mkdir $dir
    write_db $dir/$top.odb
    write_def $dir/$top.def
    puts "stage written: $dir/$top.odb"
}
