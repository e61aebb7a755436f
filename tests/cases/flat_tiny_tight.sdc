# A period shorter than any flop's clock to Q, so every path misses setup.
create_clock -name clk -period 0.2 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0.0 [get_ports hit_in]
set_output_delay -clock clk 0.0 [get_ports hit_out]
