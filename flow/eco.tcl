source $::env(FLOW_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_connect.tcl

read_db $::env(ECO_BASE)
set record [eco_record $::env(ECO_RECORD)]
set touched [eco_connect $record]
eco_verify $record
puts "ECO: [llength $record] record rows, [llength $touched] nets touched"

check_placement
write_stage 1_eco_connect
