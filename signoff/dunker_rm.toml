include = ["signoff/dunker_rm.limits.toml", "signoff/common.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/dunker_rm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# the feed points follow the die, fixed at RTL freeze
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# the chip takes either grade without change, so its pins and outline are release 1.2's
[[rebuilt]]
committed = "signoff/pins_outline.txt"
built = "build/flow/pins_outline.txt"
