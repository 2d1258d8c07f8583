source flow/settings.tcl
source flow/corners.tcl
source flow/shares.tcl
set_layout_threads

read_corners
read_db $build_dir/route/$design.odb

set reports $build_dir/final
file mkdir $reports

# fill
# Fillers alone close the rows. Decap cells placed after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $reports/$design.odb
write_def $reports/$design.def
write_verilog $reports/$design.v

# timing in func on extracted wires
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/$design.spef
# The timer reads the file once for each corner, as sign-off does. Extracted once for
# both, the fast corner's hold read about 7 ps worse than sign-off's.
read_spef -corner slow $reports/$design.spef
read_spef -corner fast $reports/$design.spef

report_shares $reports/shares.rpt
report_corners $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area
