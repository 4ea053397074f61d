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

[power]
mode = "func"
workload = "test=workload"

# the feed points follow the die, fixed at RTL freeze
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# the chip takes either grade without change, so its pins and outline are release 1.2's
[[rebuilt]]
committed = "signoff/pins_outline.txt"
built = "build/flow/pins_outline.txt"
