# power with no traffic in the 1 GHz grade, on the layout of dunker_rm_square_1g; the limits set the power
# check's workload and window
include = ["signoff/dunker_rm_square_1g_idle.limits.toml", "signoff/common.toml", "signoff/power_sources_square.toml"]
name = "dunker_rm_square_1g_idle"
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

# the feed points follow the die, a condition on the chip
[[rebuilt]]
committed = "signoff/power_sources_square.toml"
built = "build/flow_square/power_sources.toml"

# pins and outline as fixed at the square's first floorplan
[[rebuilt]]
committed = "signoff/pins_outline_square.txt"
built = "build/flow_square/pins_outline.txt"
