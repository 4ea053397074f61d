read_db $::env(FLOW_BUILD)/final.odb

# every layer that the block uses is blocked over the whole outline, so the chip
# reaches the block only at its pins
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
