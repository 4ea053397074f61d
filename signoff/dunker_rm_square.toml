# the square derivative, of the 2:1 part's die area, with its design, ports and pin order
include = ["signoff/dunker_rm_square.limits.toml", "signoff/common.toml", "signoff/power_sources_square.toml"]
name = "dunker_rm_square"
design = "design.json"
patience = 4

[files]
synth = "build/synth/dunker_rm.v"
def = "build/flow_square/final.def"
gds = "build/flow_square/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the power check's workload and window, which a data-sheet run changes with -D; by default
# the whole run of the workload test
[vars]
workload = "test=workload"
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
