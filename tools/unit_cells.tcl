set top turin_mvdr
set out $::env(UNIT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# the libraries, cells and register policy of tools/synthesis.tcl
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_128x64.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* DFF*_ASAP7_75t_SL}
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every module keeps its border, so that each cell belongs to the unit whose rtl holds it
set_keep_hierarchy -all

read_rtl -top $top {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

report_cell_usage > $out/cells_by_module.rpt
report_design_area >> $out/cells_by_module.rpt
write_netlist $out/units.v
