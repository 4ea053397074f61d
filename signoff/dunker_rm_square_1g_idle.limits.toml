# Power with no traffic and no register access: the register files are never
# accessed, so they have no macro_mw entry and no access power is added.
# The 1 GHz limits of the square layout, with the power check run on the
# testbench's idle test over its steady window.
kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
workload = "+test=idle"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# the log RAM writes at the rate of non-matching events, which the chip cannot
# bound, so it keeps the full figure
macro_mw.fakeram_256x64 = 3.34

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "rsp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "exp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_accepted_per_cycle"
min = 1.0

[[goal]]
figure = "bench_matched_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 8

[[goal]]
figure = "bench_mbist_cycles"
max = 7999

# the die area of the 2:1 part, so the derivative costs no more; the square
# shape and the 56% starting utilization are held by the project's own check
[[goal]]
figure = "die_area_um2"
max = 21220

[[goal]]
figure = "power_mw"
max = 19
