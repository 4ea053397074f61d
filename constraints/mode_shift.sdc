set clock_source tester
source constraints/periods.sdc
source constraints/clocks.sdc

# the tester drives the resets through the synchronizer bypass
set_case_analysis 1 [get_ports test_mode]
# every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc
