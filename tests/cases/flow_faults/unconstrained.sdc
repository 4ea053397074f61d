set core_period 1111
set reg_period 5000
source constraints/clocks.sdc
