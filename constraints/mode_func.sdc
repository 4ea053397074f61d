set clock_source at_speed
source constraints/periods.sdc
source constraints/clocks.sdc

# functional mode: no scan, no test bypass of the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan multiplexers and clock-gate test enables closed
set_case_analysis 0 [get_ports scan_en]
# macros driven by the functional paths, not by BIST
set_case_analysis 0 [get_pins u_mbist_ctrl.u_select_buffer/Y]

source constraints/interfaces.sdc
