# Detailed routing stage

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Read the global routes
load_stage $::env(FLOW_DB) $::env(FLOW_SDC)
read_constraints_after_tree $::env(FLOW_SDC)
time_plainly

# Route in detail
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Repair timing on the extracted routes
repair_after_route
report_corner_paths $out_dir

# Check antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "figure: antenna_violations $antennas"

# Save
count_hold_buffers
report_units $out_dir/cells_by_unit.txt
write_stage $out_dir $top
