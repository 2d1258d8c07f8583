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
read_db $build_dir/power/$design.odb
read_sdc $flow_sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

file mkdir $build_dir/global_place
check_constrained $build_dir/global_place/unconstrained.rpt

global_placement -timing_driven -density $place_density

source flow/spares.tcl

write_db $build_dir/global_place/$design.odb
