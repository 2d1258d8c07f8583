source flow/settings.tcl
source flow/corners.tcl
source flow/shares.tcl
set_layout_threads

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/final
read_corners
read_def $reports/$design.def
write_db $reports/$design.odb
write_verilog $reports/$design.v

# timing in func on extracted wires, as the base's final stage reports it
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef -corner slow $reports/$design.spef
read_spef -corner fast $reports/$design.spef

report_shares $reports/shares.rpt
report_corners $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# paths through the change
set stream [open $eco_dir/edit/used_spares.txt]
set spares [split [string trim [read $stream]] \n]
close $stream
set flag [lsearch -inline -glob $spares spare_*_flop_*]
set report $reports/change_paths.rpt
close [open $report w]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -to [get_pins $flag/D] -fields {slew capacitance} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -to [get_pins $flag/D] -fields {slew capacitance} -digits 1 >> $report
  report_checks -path_delay max -corner $corner -from [get_pins $flag/CLK] -fields {slew capacitance} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -from [get_pins $flag/CLK] -fields {slew capacitance} -digits 1 >> $report
  report_checks -path_delay max -corner $corner -to [get_pins {u_host.s_axil_rdata\[6\]$_DFF_P_/D}] -fields {slew capacitance} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -to [get_pins {u_host.s_axil_rdata\[6\]$_DFF_P_/D}] -fields {slew capacitance} -digits 1 >> $report
}
foreach spare $spares {
  report_checks -path_delay max -corner slow -through [get_pins -filter "direction == output" $spare/*] \
    -format slack_only -digits 1 >> $report
}
