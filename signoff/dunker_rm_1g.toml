# the 1 GHz grade, on the same layout as the 900 MHz one
include = ["signoff/dunker_rm_1g.limits.toml", "signoff/common.toml", "signoff/power_sources.toml"]
name = "dunker_rm_1g"
design = "build/design_1g.json"
patience = 4

[files]
synth = "build/synth/dunker_rm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# the feed points follow the die, fixed at RTL freeze
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# the chip takes either grade without change, so its pins and outline are release 1.2's
[[rebuilt]]
committed = "signoff/pins_outline.txt"
built = "build/flow/pins_outline.txt"
