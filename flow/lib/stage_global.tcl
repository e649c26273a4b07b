# Global routing stage

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Read the clock tree stage
load_stage $::env(FLOW_DB) $::env(FLOW_SDC)
read_constraints_after_tree $::env(FLOW_SDC)
time_plainly

# Route globally
# The route stops on any overflow that remains, and its congestion report is kept for the reader.
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_paths $out_dir

# Repair timing on the global routes
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin
if {$global_slew_repair} { repair_design }
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# Check, report and save
global_connect
check_placement
check_supplies {VDD VSS}
report_clock_arrivals $out_dir/clock.txt
report_corner_paths $out_dir
count_hold_buffers
report_units $out_dir/cells_by_unit.txt
report_stage_figures $out_dir/figures.txt
write_stage $out_dir $top
