source flow/settings.tcl
source flow/corners.tcl

# No view depends on the thread count, so the sessions that make starts take its own.
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_layout_threads
}

# VIEW names the session: a corner (ss, tt, ff), a mode at a corner (func_ss), a mode
# (func, func850, shift) or the abstract. func850 is the func mode of the standard grade.
set view $::env(VIEW)
set views $build_dir/views
set final_db $build_dir/final/$design.odb
file mkdir $views

# Each corner has a session of its own. With several corners loaded, the fast timing
# model can take the slow clock-to-output and hide hold misses at the SoC.
proc mode_constraints {mode} {
  if {$mode eq "func850"} {
    set ::env(CORE_PERIOD) $::standard_period
    return constraints/func.sdc
  }
  return constraints/$mode.sdc
}

proc read_corner {corner} {
  global tech_lef cell_lefs sram_lef sram_lib slow_libs fast_libs
  set libs [dict get [dict create ss $slow_libs tt [string map {_SS_ _TT_} $slow_libs] ff $fast_libs] $corner]
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $sram_lib
  return $libs
}

if {$view in {ss tt ff}} {
  # parasitics
  # OpenROAD extracts the final DEF as sign-off does, so an SoC timed with the views sees
  # the signed-off block. The layout tool's own extraction of the database gave release
  # 1.3 a setup slack at SS 9.8 ps below sign-off's.
  set spef $views/${design}_$view.spef
  file delete $spef
  set ::env(EXTRACT_DEF) $build_dir/final/$design.def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(THREADS) [thread_count]
  exec openroad -no_splash -exit scripts/extract_parasitics.tcl >@ stdout 2>@ stderr

  read_corner $view
  read_db $final_db
  read_spef $spef

  # timing model
  set ::clock_tree_built 1
  read_sdc constraints/views.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

} elseif {[regexp {^(func|func850|shift)_(ss|tt|ff)$} $view -> mode corner]} {
  # timing of one mode at one corner
  set libs [read_corner $corner]
  read_db $final_db
  read_spef $views/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc [mode_constraints $mode]
  set_propagated_clock [all_clocks]

  set report $views/timing_$view.rpt
  set stream [open $report w]
  puts $stream "$design, mode $mode, corner $corner"
  puts $stream "libraries: [lmap lib $libs {file tail $lib}]"
  puts $stream "parasitics: ${design}_$corner.spef"
  puts $stream ""
  close $stream
  report_clock_properties >> $report

  # insertion delay
  # The mean is taken over the flip-flops, as the port budgets are. The earliest arrivals
  # are at the SRAM clock pins, which are fed ahead of the tree.
  set stream [open $report a]
  puts $stream ""
  foreach clock {core_clk cfg_clk} {
    puts $stream [format "mean insertion %s %.1f" $clock [mean_clock_arrival $clock]]
  }
  puts $stream ""
  close $stream
  report_clock_latency -digits 1 >> $report

  # slack
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_checks -path_delay max -format slack_only -digits 1 >> $report
  report_checks -path_delay min -format slack_only -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

} elseif {$view in {func func850 shift}} {
  # constraints of one mode
  # The mode's SDC places port budgets against the mean clock arrival on the routed tree,
  # with both corners loaded as in the final stage. write_sdc gives the result as plain
  # commands that read without the sign-off SDC procedures.
  read_corners
  read_db $final_db
  read_spef -corner slow $views/${design}_ss.spef
  read_spef -corner fast $views/${design}_ff.spef
  set ::clock_tree_built 1
  read_sdc [mode_constraints $view]
  write_sdc $views/${design}_$view.sdc

} elseif {$view eq "abstract"} {
  # abstract and netlist
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_db $final_db
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v

} else {
  error "VIEW is $view, not one of ss tt ff, func_ss to shift_ff, func func850 shift or abstract"
}
