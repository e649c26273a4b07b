# Partition abstract

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
set corner $::env(FLOW_CORNER)
foreach part {settings design checks scan report} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Read the placed partition at one corner
# Each corner's view is written in a session of its own. With two corners loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
read_db $::env(FLOW_DB)
read_timing_views $corner $macro_libs
source $::env(FLOW_HOOKS)
time_plainly

# Time a routed partition with its built tree and its extracted wires
# The tree's latency then enters the view as the clock pin's insertion delay, which the top's tree is balanced to.
if {[info exists ::env(FLOW_SPEF)]} {
    set ::clock_tree_built 1
    read_constraints $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(FLOW_SPEF)
} else {
    read_constraints $::env(FLOW_SDC)
    read_wire_model
    estimate_parasitics -placement
}

# Write the timing view
set corner_name [string tolower [dict get {SS slow FF fast TT typical} $corner]]
write_timing_model -library_name ${top}_$corner_name $out_dir/${top}_$corner_name.lib
puts "abstract: timing view $out_dir/${top}_$corner_name.lib"

# Write the physical view once, from the slow corner's session
# Every layer up to the supply pins is blocked over the whole outline, so the top routes over the partition only
# above it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
    puts "abstract: physical view $out_dir/$top.lef"
}

# Record the scan chain lengths for the top's stitching
if {$corner eq "SS"} {
    set handle [open $out_dir/scan_chains.txt w]
    foreach {chain length} [scan_chain_lengths] {
        puts $handle "$chain $length"
        puts "abstract: scan chain $chain holds $length flops"
    }
    close $handle
}
