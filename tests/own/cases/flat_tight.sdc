# Flat timing case: a 40 ps clock, which the path from u_a's register through both levels into u_b cannot meet

create_clock -name clk -period 40 [get_ports clk]
set_input_delay -clock clk 0 [get_ports a]
set_output_delay -clock clk 0 [get_ports z]
