# the square derivative in the 1 GHz grade, on the same layout as its 900 MHz grade
include = ["signoff/dunker_rm_square_1g.limits.toml", "signoff/common.toml", "signoff/power_sources_square.toml"]
name = "dunker_rm_square_1g"
design = "build/design_1g.json"
patience = 4

[files]
synth = "build/synth/dunker_rm.v"
def = "build/flow_square/final.def"
gds = "build/flow_square/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1g.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g.sdc"]

# the power check's workload and window, which a data-sheet run changes with -D; by default
# the whole run of the workload test
[vars]
workload = "test=workload,period_ns=1.0"
window_start = "run_start_ns"
window_end = "run_end_ns"

[power]
mode = "func"
workload = "$workload"
from_ns = "$window_start"
to_ns = "$window_end"

# the feed points follow the die, a condition on the chip
[[rebuilt]]
committed = "signoff/power_sources_square.toml"
built = "build/flow_square/power_sources.toml"

# pins and outline as fixed at the square's first floorplan
[[rebuilt]]
committed = "signoff/pins_outline_square.txt"
built = "build/flow_square/pins_outline.txt"
