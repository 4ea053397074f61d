# run from the project root: gatesyn tools/synth.tcl [output folder [RTL folder]]
set kit $::env(FLOW_HOME)/platforms/asap7
set out [expr {[llength $argv] ? [lindex $argv 0] : "build/synth"}]
set sources [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
file mkdir $out

set_thread_count 8

# libraries at SS
# LVT comes first, so its units (ps, fF) hold throughout and its flops and
# buffers lead. The macros' Liberty is in ns and pF, so it comes last.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list \
  $kit/lib/NLDM/fakeregfile_128x64.lib \
  $kit/lib/NLDM/fakeregfile_64x64.lib \
  $kit/lib/NLDM/fakeram_256x64.lib]

read_lef [list \
  $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit/lef/fakeregfile_128x64.lef \
  $kit/lef/fakeregfile_64x64.lef \
  $kit/lef/fakeram_256x64.lef]
flow_source $kit/setRC.tcl

# cell choice
# The layout flow bars the fractional drives, and scan flops come in by the
# swap after the floorplan. Flops are DFFHQNx1 in LVT alone, the one flop that
# the swap replaces (by SDFHx1), so every flop without a scan twin is barred
# as well. No clock gates are inferred, so the RTL's own are the only ones.
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* SDF* \
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL* \
  DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Every RTL register keeps its own flop, storing the RTL value, so the
# netlist pairs register by register with the RTL in the equivalence and
# gate-level checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top dunker_rm [glob $sources/*.sv]
# the layout flow's constraints, of the grade that the flow closes
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# instantiated clock gates and the BIST select buffer stay as written
set_dont_touch [get_cells *.u_icg]
set_dont_touch [get_cells u_mbist_ctrl.u_select_buffer]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt

# cell count by kind
set counts [dict create total 0 flops 0 buffers 0 inverters 0 clock_gates 0 ties 0 macros 0 logic 0 slvt 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } else {
    dict incr counts logic
  }
}
set report [open $out/cell_counts.txt w]
dict for {kind count} $counts {
  puts $report [format "%-12s %7d" $kind $count]
}
set slvt_share [expr {double([dict get $counts slvt]) / [dict get $counts total]}]
puts $report [format "%-12s %7.1f%%" slvt_share [expr {100.0 * $slvt_share}]]
close $report

# The requirements allow at most 25% SLVT cells. Synthesis takes SLVT only
# where LVT misses the clock, so a larger share means the RTL misses timing:
# no netlist is written then.
if {$slvt_share > 0.25} {
  puts stderr [format "SLVT share %.1f%% is over the 25%% limit" [expr {100.0 * $slvt_share}]]
  exit 1
}

write_netlist $out/dunker_rm.v
