set speed_grade 900mhz
source constraints/mode_flow.sdc
