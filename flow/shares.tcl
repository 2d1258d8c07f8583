# hold-buffer and slvt shares of the standard cells, taps left out
# Hold repair names its buffers hold*, whichever cell it picks.
proc report_shares {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set summary [format "hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f %%)\nslvt %d of %d cells (%.1f %%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] \
    $slvt $cells [expr {100.0 * $slvt / $cells}]]
  puts $summary
  set stream [open $file w]
  puts $stream $summary
  close $stream

  # targets of the specification
  if {$hold_area >= 0.08 * $cell_area} {
    error "hold buffers take 8% of cell area or more"
  }
  if {$slvt > 0.35 * $cells} {
    error "slvt holds more than 35% of cells"
  }
}

proc report_corners {file} {
  close [open $file w]
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $file
  }
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "$corner $delay"
      report_checks -path_delay $delay -corner $corner -format slack_only -digits 1
      report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $file
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_tns -max -digits 1 >> $file
  report_tns -min -digits 1 >> $file
}
