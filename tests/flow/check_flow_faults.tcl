# Flow checks on planted faults

# Each of the flow's stopping checks must stop the run on its own fault: a constraint that matches nothing,
# an unconstrained endpoint, an illegal macro and an unconnected supply pin. The faults are planted in the
# placed partition's database, in memory only.
set level bf_part
foreach part {settings design checks} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
set db $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
set work $::env(CHECK_DIR)
file mkdir $work

read_db $db
read_timing_views SS $macro_libs
set missed {}

# Report one planted fault
proc expect_failure {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "fault $name: stopped as it must ([lindex [split $message \n] 0])"
    } else {
        puts "fault $name: NOT stopped"
        lappend ::missed $name
    }
}

# Read the constraints of the stage
set handle [open $sdc]
set constraints [read $handle]
close $handle

# Leave the outputs without a delay
# This runs first, because a later read would add to the delays already set.
set handle [open $work/open_outputs.sdc w]
foreach line [split $constraints \n] {
    if {![string match "set_output_delay*" [string trim $line]]} { puts $handle $line }
}
close $handle
read_constraints $work/open_outputs.sdc
expect_failure unconstrained_endpoint { check_constrained $::work }

# Plant a constraint that matches nothing
set handle [open $work/unmatched.sdc w]
puts $handle $constraints
puts $handle "set_false_path -from \[get_ports no_such_port\]"
close $handle
expect_failure unmatched_constraint { read_constraints $::work/unmatched.sdc }

# Move a register file over its neighbour
set block [ord::get_db_block]
set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend files $inst }
}
set first [lindex $files 0]
set second [lindex $files 1]
set first_origin [$first getOrigin]
set first_status [$first getPlacementStatus]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getOrigin]
expect_failure illegal_macro { check_macros }
$first setLocation {*}$first_origin
$first setPlacementStatus $first_status

# Cut one supply pin of a register file
set pin [$first findITerm VDD]
set net [$pin getNet]
odb::dbITerm_disconnect $pin
expect_failure unconnected_supply { check_supplies {VDD VSS} }
odb::dbITerm_connect $pin $net

if {[llength $missed]} {
    puts "check-flow-faults: FAIL, not stopped: [join $missed {, }]"
    exit 1
}
puts "check-flow-faults: every planted fault stopped the flow's checks"
exit 0
