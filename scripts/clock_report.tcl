source flow/settings.tcl
source flow/corners.tcl

set port_spread_limit 30.0
set sram_lead_limit 40.0

# design
# Inside a layout stage the design is already loaded and timed. Alone, the script reads
# the final DEF, or the one named by CLOCK_DEF.
if {[[ord::get_db] getChip] eq "NULL"} {
  set def $build_dir/final/$design.def
  if {[info exists ::env(CLOCK_DEF)]} {
    set def $::env(CLOCK_DEF)
  }
  read_corners
  read_def $def
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # The routed layout is extracted as sign-off extracts it, which gives the same SPEF.
  # The layout tool's own extraction read the wide spine wires with about 60% more
  # capacitance, and an SRAM clock lead 34 ps larger (run 21).
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $def] clock_report.spef]
    write_spef $spef
    read_spef $spef
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# clock pins of the flip-flops of a clock, without macros and clock gates
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

set corners {slow fast}
set clocks {core_clk cfg_clk}
set failures {}

# insertion delay and skew
set latency {}
puts [format "%-9s %-5s %7s %8s %8s %8s %8s" clock corner sinks min mean max spread]
foreach clock $clocks {
  set pins [register_pins $clock]
  foreach corner $corners {
    set values {}
    foreach pin $pins {
      set time [arrival $pin $corner $clock]
      if {$time ne ""} {
        dict set latency $clock $corner [get_full_name [$pin instance]] $time
        lappend values $time
      }
    }
    if {[llength $values] == 0} {
      lappend failures "$clock has no timed register at $corner"
      continue
    }
    lassign [stats $values] low mean high
    puts [format "%-9s %-5s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$high < 1.0} {
      lappend failures "$clock has no tree at $corner"
    }
  }
}
puts ""
foreach corner $corners {
  report_clock_skew -corner $corner -digits 1
}

# port registers
# Scan enable is held in func, so the shift path behind it makes no flop a port register.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk cfg_clk scan_en}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin direction] eq "input"} {
    lappend port_registers [get_full_name [$pin instance]]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin direction] eq "input"} {
    lappend port_registers [get_full_name [$pin instance]]
  }
}
set port_registers [lsort -unique $port_registers]

puts ""
puts [format "%-9s %-5s %9s %8s %8s  %s" clock corner registers mean spread worst]
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $latency $clock $corner]} {
      continue
    }
    set times [dict get $latency $clock $corner]
    set mean [lindex [stats [dict values $times]] 1]
    set spread 0.0
    set worst ""
    set count 0
    foreach inst $port_registers {
      if {![dict exists $times $inst]} {
        continue
      }
      set time [dict get $times $inst]
      incr count
      if {abs($time - $mean) > $spread} {
        set spread [expr {abs($time - $mean)}]
        set worst $inst
      }
    }
    puts [format "%-9s %-5s %9d %8.1f %8.1f  %s" $clock $corner $count $mean $spread $worst]
    if {$spread > $port_spread_limit} {
      lappend failures [format "%s port register %s is %.1f ps from the mean at %s" $clock $worst $spread $corner]
    }
  }
}

# crossing registers
set core_registers {}
foreach inst [all_registers -cells -clock core_clk] {
  dict set core_registers [get_full_name $inst] 1
}
set crossing {}
foreach pin [concat \
    [get_fanout -from [all_registers -clock cfg_clk -output_pins] -endpoints_only] \
    [get_fanin -to [all_registers -clock cfg_clk -data_pins] -startpoints_only]] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $core_registers $name]} {
    lappend crossing $name
  }
}
set crossing [lsort -unique $crossing]
puts ""
puts "[llength $crossing] core_clk registers on paths to or from cfg_clk"
puts [format "%-5s %12s %12s %8s" corner core_clk cfg_clk offset]
foreach corner $corners {
  set means {}
  foreach clock $clocks {
    if {![dict exists $latency $clock $corner]} {
      continue
    }
    set times [dict get $latency $clock $corner]
    set values {}
    if {$clock eq "cfg_clk"} {
      set values [dict values $times]
    } else {
      foreach inst $crossing {
        if {[dict exists $times $inst]} {
          lappend values [dict get $times $inst]
        }
      }
    }
    if {[llength $values] > 0} {
      dict set means $clock [lindex [stats $values] 1]
    }
  }
  if {[dict size $means] == 2} {
    puts [format "%-5s %12.1f %12.1f %8.1f" $corner [dict get $means core_clk] [dict get $means cfg_clk] \
      [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]]
  }
}

# sram clock lead at the fast corner
# The macro's own clock gate is a start point of its clock pin's fan-in, not a driver.
puts ""
puts [format "%-50s %8s %8s %8s" sram clock drivers lead]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [get_full_name [get_cells [$inst getName]]]
  set clock_time [arrival [get_pins [$inst getName]/clk] fast core_clk]
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set earliest ""
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin direction] ne "input" || [get_full_name [$pin instance]] eq $name} {
      continue
    }
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set time [arrival $pin fast core_clk]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  if {$clock_time eq "" || $earliest eq ""} {
    lappend failures "$name has no clock arrival or no driving register"
    continue
  }
  set lead [expr {$earliest - $clock_time}]
  puts [format "%-50s %8.1f %8.1f %8.1f" $name $clock_time $earliest $lead]
  if {$lead < $sram_lead_limit} {
    lappend failures [format "%s leads its drivers by %.1f ps at fast" $name $lead]
  }
}

puts ""
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] clock checks failed"
}
puts "clock checks pass"
