# bf_part functional mode

# Core clock
set clk_period 888.889
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low so that every scan flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the cell derate.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every partition port is registered on both sides of the boundary, so the spine's register and wires get half
# the period on every input and output, whichever of the four placements the partition is in.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_share [expr {0.5 * $clk_period}]
set_input_delay {*}$outside -max $spine_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $spine_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
