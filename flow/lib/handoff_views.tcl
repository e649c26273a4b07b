# Block views of the top at one corner

source flow/lib/settings.tcl
source flow/lib/design.tcl
set_thread_count $::env(HANDOFF_THREADS)

set top $::env(HANDOFF_TOP)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_OUT_DIR)
set liberty_corner [dict get {slow SS fast FF typical TT} $corner]
set spef [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
file mkdir $out_dir

# Read the routed top at this corner alone
# With several corners loaded, the fast view would take the slow corner's clock-to-output.
read_db $::env(HANDOFF_DB)
foreach lib [concat [corner_liberty $liberty_corner] $::env(HANDOFF_MACRO_LIBERTY)] { read_liberty $lib }
read_liberty [string map [list CORNER $corner] $::env(HANDOFF_BLOCK_LIBERTY)]
source $::env(FLOW_HOOKS)
time_plainly

# Time it with the built tree and the extracted wires
# The constraints have no input driver, which the model would otherwise count into every arc from a port. The
# SPEF is read again after them, because the loads they set are timed wrongly until then.
read_spef $spef
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "handoff $top $corner: $top read with $spef and $::env(HANDOFF_SDC)"

# Write the timing view
write_timing_model -library_name ${top}_$corner $out_dir/${top}_$corner.lib
puts "handoff $top $corner: timing view $out_dir/${top}_$corner.lib"

# Write the physical view once, from the slow corner's session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
    puts "handoff $top $corner: physical view $out_dir/$top.lef"
}
