# Floorplan stage

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl

# Read the netlist and constraints
read_physical $macro_lefs
read_timing_views SS $macro_libs
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints $::env(FLOW_SDC)
read_wire_model
set_dont_use $dont_use_cells

# Swap the flops for scan flops
scan_swap scan_en

# Draw the floorplan
source flow/$level/floorplan.tcl

# Check and save
check_macros
check_supplies {VDD VSS}
# Endpoints are checked once the chains are stitched, since every SI pin is open until then
report_units $out_dir/cells_by_unit.txt
report_figures $out_dir/figures.txt
write_stage $out_dir $top
