create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 1.0 [get_ports hit_in]
set_output_delay -clock clk 1.0 [get_ports hit_out]
