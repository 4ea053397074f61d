create_clock -name clk_core -period 1111 [get_ports clk]
set_input_delay 300 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk_core [all_outputs]
