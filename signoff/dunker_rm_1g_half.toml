# power at half load in the 1 GHz grade, on the layout of dunker_rm_1g; the limits set the power
# check's workload and window
include = ["signoff/dunker_rm_1g_half.limits.toml", "signoff/common.toml", "signoff/power_sources.toml"]
name = "dunker_rm_1g_half"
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

# the feed points follow the die, fixed at RTL freeze
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# the chip takes either grade without change, so its pins and outline are release 1.2's
[[rebuilt]]
committed = "signoff/pins_outline.txt"
built = "build/flow/pins_outline.txt"
