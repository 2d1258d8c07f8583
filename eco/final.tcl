source flow/settings.tcl
source flow/corners.tcl
source flow/shares.tcl
set_layout_threads

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/final
read_corners
read_db $eco_dir/edit/$design.odb
set block [ord::get_db_block]

# wiring of the touched nets
# The routed nets' wiring is encoded into the change's own database, which keeps the
# base's order of objects, so that the abstract and the other views list them as the
# base's do. The DEF written here must equal the spliced one.
set stream [open $eco_dir/edit/touched_nets.txt]
set touched [split [string trim [read $stream]] \n]
close $stream
set routes [dict create]
set stream [open $eco_dir/route/$design.def]
set in_nets 0
set statement ""
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  append statement " " $line
  if {[string index [string trimright $line] end] eq ";"} {
    regexp {^\s*-\s+(\S+)} $statement -> name
    if {$name in $touched} {
      dict set routes $name $statement
    }
    set statement ""
  }
}
close $stream

foreach name $touched {
  if {![dict exists $routes $name]} {
    error "the router's DEF has no wiring for $name"
  }
  set route [dict get $routes $name]
  set tokens [regsub -all {[()]} [string range $route [string first "+ ROUTED" $route] end] { & }]
  set tokens [lrange $tokens 1 end]
  set net [$block findNet $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$token in {ROUTED NEW}} {
      incr index
      $encoder newPath [[ord::get_db_tech] findLayer [lindex $tokens $index]] ROUTED
    } elseif {$token eq "("} {
      lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] x_token y_token close
      if {$close ne ")"} {
        error "$name: a point with an extension or an unread form near token $index"
      }
      if {$x_token ne "*"} {
        set x $x_token
      }
      if {$y_token ne "*"} {
        set y $y_token
      }
      $encoder addPoint $x $y
      incr index 3
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 6
    } elseif {$token in {; +}} {
      break
    } else {
      set via [[ord::get_db_tech] findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "$name: unread token $token"
      }
    }
  }
  $encoder end
}

write_db $reports/$design.odb
write_def $reports/$design.def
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
