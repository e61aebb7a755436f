create_clock -name core_clk -period 8.51 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_input_delay 2.0 -clock core_clk [get_ports hit_in]
set_output_delay 2.0 -clock core_clk [get_ports hit_out]
