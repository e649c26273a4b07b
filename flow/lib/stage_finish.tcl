# Finishing stage

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Read the routed partition
load_stage $::env(FLOW_DB) $::env(FLOW_SDC)
read_constraints_after_tree $::env(FLOW_SDC)
time_plainly

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

# Write the layout and the netlist before extraction, which drops the router's patches
write_stage $out_dir $top
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out_dir/$top.v

# Check the wiring and the router's rules
detailed_route -check_only -output_drc $out_dir/drc.rpt
set handle [open $out_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "figure: router_violations $markers"
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "figure: antenna_violations $antennas"

# Extract the wires and report the tree
# The timing of record comes from sessions of one corner and one mode each (stage_timing.tcl), as sign-off reads.
extract_and_time $out_dir/$top.spef
report_clock_arrivals $out_dir/clock.txt
count_hold_buffers
report_units $out_dir/cells_by_unit.txt
report_figures $out_dir/figures.txt layout
