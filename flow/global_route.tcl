source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/shares.tcl
set_layout_threads

read_corners
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_dont_use $dont_use
source $platform/setRC.tcl

set reports $build_dir/global_route
file mkdir $reports

# Signals stay off M8 and M9, which carry the SoC grid. Clock wires keep to M5 and M6,
# whose resistance the tree was built for. The clock layer range covers only the trunk,
# so the nets into the registers get the same range one by one.
set clock_layers M5-M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
# The sample buffer clock spine keeps to its own wide wires.
set clock_nets {}
set spine_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "sram_spine"} {
    lappend spine_nets [sta::db_net_to_sta $net]
  } else {
    lappend clock_nets [sta::db_net_to_sta $net]
  }
}
keep_nets_on_layers $clock_layers $clock_nets
keep_nets_on_layers $spine_layers $spine_nets
puts "[llength $clock_nets] clock nets on $clock_layers, [llength $spine_nets] spine nets on $spine_layers"
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# reports
estimate_parasitics -global_routing
check_constrained $reports/unconstrained.rpt
report_shares $reports/shares.rpt
report_corners $reports/timing.rpt
report_design_area
source scripts/clock_report.tcl

write_db $reports/$design.odb
