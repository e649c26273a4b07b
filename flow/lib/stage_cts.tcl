# Clock tree stage

set level $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_STAGE_DIR)
foreach part {settings design checks scan report backend} { source flow/lib/$part.tcl }
source flow/$level/setup.tcl
file mkdir $out_dir

# Read the placement
load_stage $::env(FLOW_DB) $::env(FLOW_SDC)

# Buffer the ports that meet logic directly
buffer_input_ports BUFx4_ASAP7_75t_R
buffer_output_ports BUFx4_ASAP7_75t_R

# Build the tree and repair timing
source flow/$level/clock.tcl

# Repair slews with scan_en free
# Setup repair holds scan_en low, and then restructures its buffer tree without seeing its slews: one inverter came
# to drive eleven others at 343 ps in the partition.
repair_design
detailed_placement
estimate_parasitics -placement

# Check the placement and the supplies of the new cells
global_connect
check_placement
check_supplies {VDD VSS}

# Report and save
report_clock_arrivals $out_dir/clock.txt
report_corner_paths $out_dir
count_hold_buffers
report_units $out_dir/cells_by_unit.txt
report_stage_figures $out_dir/figures.txt
write_stage $out_dir $top
