source flow/settings.tcl
source flow/checks.tcl
set_layout_threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $build_dir/scan/$design.odb
read_sdc $flow_sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# electrical repair
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect

# reports
set reports $build_dir/place
file mkdir $reports
check_constrained $reports/unconstrained.rpt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $reports/timing.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end >> $reports/timing.rpt
report_worst_slack -max -digits 1 >> $reports/timing.rpt
report_wns -digits 1 >> $reports/timing.rpt
report_tns -digits 1 >> $reports/timing.rpt
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

write_db $reports/$design.odb
write_def $reports/$design.def
write_verilog $reports/$design.v
