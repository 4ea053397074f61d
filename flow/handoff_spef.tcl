read_db $::env(FLOW_BUILD)/final.odb
source $::env(RC_TCL)

# the flow's extraction rules hold one process model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
