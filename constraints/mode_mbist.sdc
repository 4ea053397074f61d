set clock_source at_speed
source constraints/periods.sdc
source constraints/clocks.sdc

# BIST runs at speed with the reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# scan multiplexers and clock-gate test enables closed
set_case_analysis 0 [get_ports scan_en]
# macros driven by the BIST controller
set_case_analysis 1 [get_pins u_mbist_ctrl.u_select_buffer/Y]

source constraints/interfaces.sdc
