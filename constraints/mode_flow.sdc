set clock_source at_speed
source constraints/periods.sdc
source constraints/clocks.sdc

# Unlike the sign-off modes, nothing is held by case analysis here. Repair then
# sees the shift paths through the clock gates, and the BIST and functional
# paths into the macros alike.
source constraints/interfaces.sdc

# test controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -max $core_tester $test_controls
set_input_delay {*}$core_side -min 0 $test_controls
# both change only between test phases, so toward clk_reg their delay is only bounded
set_max_delay -ignore_clock_latency -from $test_controls -to [get_clocks clk_reg] $crossing_bound
# no hold check toward the unrelated clock
set_false_path -hold -from $test_controls -to [get_clocks clk_reg]

# mbist_ctrl makes no macro access for 8 cycles after the select changes; the
# control unit bench checks this on every BIST access
set_multicycle_path -setup 8 -through [get_pins u_mbist_ctrl.u_select_buffer/Y]
# hold stays at the launch edge of the eight-cycle path
set_multicycle_path -hold 7 -through [get_pins u_mbist_ctrl.u_select_buffer/Y]
