# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the port registers, which the
# helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set register_side [at_mean_arrival clk_reg]

# response interface
set_input_delay {*}$core_side -max 445 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {rsp_valid rsp_data[*]}]

# expected interface
set_input_delay {*}$core_side -max 555 [get_ports {exp_valid exp_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {exp_valid exp_data[*]}]
set_output_delay {*}$core_side -max 555 [get_ports exp_ready]
set_output_delay {*}$core_side -min 0 [get_ports exp_ready]

# result interface
set_input_delay {*}$core_side -max 500 [get_ports res_ready]
set_input_delay {*}$core_side -min 0 [get_ports res_ready]
set_output_delay {*}$core_side -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {res_valid res_data[*]}]

# register port
set_input_delay {*}$register_side -max 2000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_side -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports
# Chain 15 holds the clk_reg flops and chains 0 to 14 the clk_core flops.
# The tester takes 40% of each clock period outside the block.
set core_tester [expr {0.4 * $core_period}]
set register_tester [expr {0.4 * $reg_period}]
set_input_delay {*}$core_side -max $core_tester [get_ports {scan_in[0:14]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[0:14]}]
set_output_delay {*}$core_side -max $core_tester [get_ports {scan_out[0:14]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[0:14]}]
set_input_delay {*}$register_side -max $register_tester [get_ports {scan_in[15]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_side -max $register_tester [get_ports {scan_out[15]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[15]}]

# register handshake
# Every path between the two clocks ends on a two-flop synchronizer or on a
# register that the synchronized handshake enables. Each is bounded to one
# core period instead of timed. A held field then settles at least a period
# before the other side loads it, and a synchronizer's first stage has the
# rest of its period to resolve. The clocks have no phase relation, so these
# paths have no hold check.
set crossing_bound $core_period

set request [get_cells {u_reg_front.link_request* u_reg_front.link_write* u_reg_front.link_addr* u_reg_front.link_wdata*}]
# request into u_reg_cdc's synchronizer, and the fields held with it
set_max_delay -ignore_clock_latency -from $request -to [get_clocks clk_core] $crossing_bound
# no hold check between unrelated clocks
set_false_path -hold -from $request -to [get_clocks clk_core]

set response [get_cells {u_reg_cdc.link_done* u_reg_cdc.link_rdata*}]
# done into u_reg_front's synchronizer, and the read data held with it
set_max_delay -ignore_clock_latency -from $response -to [get_clocks clk_reg] $crossing_bound
# no hold check between unrelated clocks
set_false_path -hold -from $response -to [get_clocks clk_reg]

set core_reset_state [get_cells u_core_reset.u_sync.stage2*]
# core reset state into u_reg_front's synchronizer
set_max_delay -ignore_clock_latency -from $core_reset_state -to [get_clocks clk_reg] $crossing_bound
# no hold check between unrelated clocks
set_false_path -hold -from $core_reset_state -to [get_clocks clk_reg]

# reset pins
# Each pin has a delay on its own domain's clock so that its synchronizer's
# first stage counts as constrained, and the bound below replaces that timing.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# asynchronous pins into two-flop synchronizers, bounded like the handshake
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] $crossing_bound
# no hold check on an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
