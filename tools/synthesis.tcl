set top turin_mvdr
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, lvt and slvt
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# the macro's library is in ns, so it must not come first
read_liberty $lib_dir/fakeram7_128x64.lib

# sizes that the platform keeps out of placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# flip-flops only where the layout has a scan twin (DFFHQNx1 to SDFHx1), and all of them lvt
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* DFF*_ASAP7_75t_SL}

# slvt is priced above its area so that it stays on the paths that need it
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]

# registers keep their names and polarity, so that the netlist compares with the rtl register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v

# counts
set cells 0
set logic 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  if {![regexp {^(BUF|HB|TIE)} $master]} {
    incr logic
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]

set report [open $out/$top.rpt w]
puts $report [format "%-22s %d" "cells" $cells]
puts $report [format "%-22s %d" "logic cells" $logic]
puts $report [format "%-22s %d" "slvt cells" $slvt]
puts $report [format "%-22s %.1f %%" "slvt share" $slvt_share]
puts $report [format "%-22s %.1f ps" "worst setup slack" [worst_slack -max]]
puts $report [format "%-22s %.1f ps" "total negative slack" [total_negative_slack -max]]
close $report

report_results >> $out/$top.rpt
report_checks -path_count 20 -format end >> $out/$top.rpt
report_checks -path_count 5 >> $out/$top.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt

