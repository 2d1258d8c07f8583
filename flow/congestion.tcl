source flow/settings.tcl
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
read_db $build_dir/place/$design.odb
read_sdc $flow_sdc
source $platform/setRC.tcl

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
