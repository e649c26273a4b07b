# Stand-alone mode constraints

source flow/lib/settings.tcl
source flow/lib/design.tcl
set_thread_count $::env(HANDOFF_THREADS)

set top $::env(HANDOFF_TOP)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set tag "handoff [file tail $out]"
set corners {slow SS fast FF typical TT}

proc corner_file {pattern corner} {
    string map [list CORNER $corner] $pattern
}

# Read the layout, or the netlist of both levels for flat timing
if {[info exists ::env(HANDOFF_DB)]} {
    read_db $::env(HANDOFF_DB)
}

# Load all three corners
# The budgets are tied to the register whose clock arrival stays nearest the mean at every corner loaded, so a
# single file serves each corner.
define_corners {*}[dict keys $corners]
dict for {corner liberty_corner} $corners {
    foreach lib [concat [corner_liberty $liberty_corner] $::env(HANDOFF_MACRO_LIBERTY)] {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(HANDOFF_BLOCK_LIBERTY)]} {
        read_liberty -corner $corner [corner_file $::env(HANDOFF_BLOCK_LIBERTY) $corner]
    }
}
if {[info exists ::env(HANDOFF_NETLIST)]} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design -hier $top
}

# Time as sign-off does
# The database keeps the layout tool's aim, which the hand-off views must not carry.
if {[info exists ::env(HANDOFF_DB)]} {
    source $::env(FLOW_HOOKS)
    time_plainly
}

# Read the extracted wires of each corner
foreach corner [dict keys $corners] {
    read_spef -corner $corner [corner_file $::env(HANDOFF_SPEF) $corner]
    if {[info exists ::env(HANDOFF_PARTITIONS)]} {
        foreach instance $::env(HANDOFF_PARTITIONS) {
            read_spef -corner $corner -path $instance [corner_file $::env(HANDOFF_PART_SPEF) $corner]
        }
    }
}
puts "$tag: $top read with its parasitics at [join [dict keys $corners] {, }]"

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
puts "$tag: $sdc read"

# Write them out resolved
write_sdc $out
set handle [open $out]
set text [read $handle]
close $handle

# Name the port drivers by cell alone
# write_sdc adds the name of the slow corner's library, which a session at another corner does not have.
set text [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
set handle [open $out w]
puts -nonewline $handle $text
close $handle

# Check that the file stands alone
if {[regexp -line {^\s*source\M} $text]} { error "$out sources another file" }
if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built} $text]} {
    error "$out still calls the sign-off helper"
}

# Check that every port budget names its reference register
set delays [regexp -all -inline -line {^set_(?:input|output)_delay .*$} $text]
set tied [lsearch -all -inline -regexp $delays {-reference_pin}]
if {![llength $delays]} { error "$out holds no port delays" }
if {[llength $tied] != [llength $delays]} {
    error "$out: [expr {[llength $delays] - [llength $tied]}] of [llength $delays] port delays have no reference pin"
}
set references {}
foreach line $tied {
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
    dict set references $clock $pin 1
}
dict for {clock pins} $references {
    puts "$tag: budgets on $clock count from [join [dict keys $pins] {, }]"
}
puts "$tag: [llength $delays] port delays written to $out, none through the helper"
