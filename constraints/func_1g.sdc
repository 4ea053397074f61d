set speed_grade 1ghz
source constraints/mode_func.sdc
