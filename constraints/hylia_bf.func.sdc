# hylia_bf functional mode

# Core clock
set clk_period 888.889
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
set hclk_period 2666.667
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 80 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock domain crossings
# The two clocks are asynchronous. Every path between them ends on a two-flop synchroniser or on a word that a
# synchronised handshake holds still (bridge request, acknowledge, held address and data, core ready), so bound
# each to one core period to keep the words settled before the handshake that qualifies them is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks, and the synchronisers absorb any arrival.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Hold scan_en low so that every scan flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
set fabric_scan_in [get_ports {scan_in[47]}]
set fabric_scan_out [get_ports {scan_out[47]}]

# South edge: samples, transmit descriptors, core reset, scan
set core [at_mean_arrival clk]
set south_inputs [concat [get_ports {smp_* tx_* rst_n scan_en}] $core_scan_in]
set_input_delay {*}$core -max 355 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 355 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# North edge: beam sums
set_output_delay {*}$core -max 445 [get_ports beam_*]
set_output_delay {*}$core -min 0 [get_ports beam_*]

# North edge: image columns
set_input_delay {*}$core -max 400 [get_ports col_ready]
set_input_delay {*}$core -min 0 [get_ports col_ready]
set_output_delay {*}$core -max 400 [get_ports {col_valid col_last col_data*}]
set_output_delay {*}$core -min 0 [get_ports {col_valid col_last col_data*}]

# South edge: AHB-Lite slave
set fabric [at_mean_arrival hclk]
set fabric_inputs [concat [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}] $fabric_scan_in]
set fabric_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric -max 1200 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1200 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_output_delay {*}$fabric -max 355 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
