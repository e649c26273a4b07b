# Placement stage

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Read the floorplan
read_db $::env(FLOW_DB)
read_timing_views SS $macro_libs
read_constraints $::env(FLOW_SDC)
read_wire_model
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Hold scan_en low while placing for setup
# The flow's constraints leave the enable free, so that shift paths get their hold repair with the clock tree.
# Setup of shift paths at the functional period means nothing, and would steer the placement and repair. The
# enable's net is still buffered (-case_ports).
set_case_analysis 0 [get_ports scan_en]

# Place for timing, first pass
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
if {[info exists partition_chains]} {
    scan_stitch_top $partition_chains $partitions $scan_chains $scan_chain_limit $fabric_scan_chain
} else {
    scan_stitch $scan_chains $scan_chain_limit
}
check_constrained $out_dir

# Place again with the chains, then repair and legalize
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Check, report and save
check_macros
check_supplies {VDD VSS}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $out_dir/hold_paths.txt
report_units $out_dir/cells_by_unit.txt
report_figures $out_dir/figures.txt
write_stage $out_dir $top

# Write the netlist, and a copy without the scan outputs for the equivalence check
write_verilog $out_dir/$top.v
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $out_dir/${top}_equiv.v
