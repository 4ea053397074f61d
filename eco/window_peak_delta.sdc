create_clock -name clk_core -period 1111 [get_ports clk]
set_input_delay 300 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk_core [all_outputs]

# Mapped without a bound, the read select drove 7 gates in three clusters over 74.5 um
# from one NAND2x1, with 303 ps of slew at SS against the limit of 320 ps.
set_max_fanout 4 [current_design]
