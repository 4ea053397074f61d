# clock periods in ps, the one place they are set
# The entry file of each mode names the speed grade and whether the clocks run
# at speed (func, mbist) or from the tester (shift).
set core_periods {900mhz 1111 1ghz 1000}
set reg_period 5000
set shift_period 10000

if {$clock_source eq "tester"} {
  set core_period $shift_period
  set reg_period $shift_period
} else {
  set core_period [dict get $core_periods $speed_grade]
}
