source flow/settings.tcl
source flow/corners.tcl
set_layout_threads

read_corners
read_db $build_dir/global_route/$design.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_dont_use $dont_use
source $platform/setRC.tcl

set reports $build_dir/route
file mkdir $reports

set clock_layers M5-M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -output_drc $reports/drc.rpt -verbose 1

# repair on extracted wires
# Hold at FF stood within a picosecond of zero on the first routes, so timing is
# checked and repaired once more on extracted wires.
unset_dont_use $hold_cells
repair_routed_timing -hold_margin $hold_margin -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -route_args "-output_drc $reports/drc.rpt"
set_dont_use $hold_cells
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ASAP7's technology LEF has no antenna rules, so this reports none rather than proving any.
check_antennas -report_file $reports/antenna.rpt

write_db $reports/$design.odb
