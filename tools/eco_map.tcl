# the ECO's logic on the spare cells' masters alone, run from the project root:
# gatesyn tools/eco_map.tcl SOURCE CONSTRAINTS OUTPUT_FOLDER MASTERS..
set kit $::env(FLOW_HOME)/platforms/asap7
lassign $argv source constraints out
set masters [lrange $argv 3 end]
set top [file rootname [file tail $source]]
file mkdir $out

set_thread_count 1

read_liberty [list \
  $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]

# every master but the spares' is barred; the spare flop SDFHx1 is taken as
# DFFHQNx1, which has its D, CLK and QN, and keeps its scan pins as placed
set_dont_use [list *]
unset_dont_use $masters
set_port_buffer -none
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $source
read_sdc $constraints

synthesize
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/$top.v
