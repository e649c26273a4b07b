# hylia_bf scan shift mode

# Shift clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 80 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock domain crossings
# The shift clocks stay asynchronous, and no chain crosses between them. Keep the functional bound of one core
# period on the crossing paths that remain visible while shifting.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Hold scan_en high so that the chains shift and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cell derate.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chain 47 belongs to the fabric clock, chains 0 to 46 to the core clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {smp_* tx_* rst_n scan_en col_ready}] $core_scan_in]
set core_outputs [concat [get_ports {beam_* col_valid col_last col_data*}] $core_scan_out]
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[47]}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp scan_out[47]}]

# Port budgets, 3 ns of the shift period on every port
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
