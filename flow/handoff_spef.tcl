read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The platform's RC settings put the via resistances on the technology in ohms,
# V1 to V8. V9 gets V8's value, as in sign-off's extraction; only the supply
# straps use it. The units come from a cell library.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(RC_TCL)
set tech [ord::get_db_tech]
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

# the extraction rules hold one process model, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
