lassign $argv design views final
set faults {}
proc fault {message} {
  lappend ::faults $message
}
proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
proc sha256 {path} {
  lindex [exec sha256sum $path] 0
}

# corners by nominal voltage and library name, clock periods of each mode
set voltages {ss 0.63 tt 0.7 ff 0.77}
set libraries {ss _SS_ tt _TT_ ff _FF_}
set periods {func {core_clk 1000 cfg_clk 2000} func850 {core_clk 1176.4 cfg_clk 2352.8} shift {core_clk 10000 cfg_clk 10000}}
set timings {func ss func tt func ff func850 ss func850 ff shift ss shift ff}

# presence
set names [list $design.gds $design.lef $design.v ${design}_func.sdc ${design}_func850.sdc ${design}_shift.sdc]
foreach corner [dict keys $voltages] {
  lappend names ${design}_$corner.lib ${design}_$corner.spef
}
foreach {mode corner} $timings {
  lappend names timing_${mode}_$corner.rpt
}
foreach name $names {
  if {![file exists $views/$name]} {
    fault "$name is missing"
  } elseif {[file size $views/$name] == 0} {
    fault "$name is empty"
  }
}
foreach path [glob -nocomplain -types f -directory $views *] {
  set name [file tail $path]
  if {$name ni $names && $name ne "manifest.txt"} {
    fault "$name is no view of this flow and would be handed off with them"
  }
}
proc present {name} {
  expr {[file exists $::views/$name] && [file size $::views/$name] > 0}
}

# manifest
# Every view must be as it was built, from the final DEF that is there now.
set final_def [sha256 $final/$design.def]
set manifest $views/manifest.txt
set listed {}
if {![file exists $manifest]} {
  fault "manifest.txt is missing"
} else {
  foreach line [split [slurp $manifest] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 5} {
      fault "manifest.txt has a line it can't be read from: $line"
      continue
    }
    dict set listed [lindex $line 0] [lrange $line 1 end]
  }
}
set commits {}
foreach name $names {
  if {![dict exists $listed $name]} {
    if {[file exists $manifest]} {
      fault "manifest.txt does not list $name"
    }
    continue
  }
  lassign [dict get $listed $name] bytes checksum commit source
  if {![regexp {^[0-9a-f]{40}(-dirty)?$} $commit]} {
    fault "manifest.txt gives $name no commit"
  }
  dict lappend commits $commit $name
  if {$source ne $final_def} {
    fault "$name was built from another final DEF (sha256 [string range $source 0 11], the final DEF's is [string range $final_def 0 11])"
  }
  if {[present $name] && ([file size $views/$name] != $bytes || [sha256 $views/$name] ne $checksum)} {
    fault "$name has changed since it was built"
  }
}

# final layout
# Die, signal pins with their shapes, M7 straps that span the die, cells without fill
# and taps, and the nets that have wires, which the extraction writes.
set def_pins {}
set straps {VDD 0 VSS 0}
set cells 0
set nets 0
set extracted 0
set section ""
set file [open $final/$design.def]
while {[gets $file line] >= 0} {
  if {[regexp {^(PINS|COMPONENTS|SPECIALNETS|NETS) \d+ ;} $line -> section]} {
    continue
  }
  if {[regexp {^END (PINS|COMPONENTS|SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  switch -- $section {
    "" {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
    }
    PINS {
      if {[regexp {^\s*- (\S+) .*\+ DIRECTION (\S+) \+ USE (\S+)} $line -> pin direction use]} {
        dict set def_pins $pin [dict create direction $direction use $use boxes {}]
      } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer lx ly ux uy]} {
        dict with def_pins $pin {
          lappend boxes [list $layer $lx $ly $ux $uy]
        }
      } elseif {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        dict set def_pins $pin place [list $x $y $orient]
      }
    }
    COMPONENTS {
      if {[regexp {^\s*- \S+ (\S+)} $line -> master] && ![regexp {^(FILLER|TAPCELL)} $master]} {
        incr cells
      }
    }
    SPECIALNETS {
      regexp {^\s*- (\S+)} $line -> net
      if {[regexp {M7 \d+ \+ SHAPE STRIPE \( \d+ (-?\d+) \) \( \d+ (-?\d+) \)} $line -> bottom top]
          && $bottom == $y0 && $top == $y1 && [dict exists $straps $net]} {
        dict incr straps $net
      }
    }
    NETS {
      if {[string match "*- *" $line] && [regexp {^\s*- } $line]} {
        incr nets
        set wired 0
      }
      if {[string first "ROUTED" $line] >= 0} {
        set wired 1
      }
      if {[string index [string trimright $line] end] eq ";" && $wired} {
        incr extracted
        set wired 0
      }
    }
  }
}
close $file
if {![info exists x1] || ![info exists units] || $nets == 0} {
  fault "the final DEF gives no die area, units or nets"
  puts [join $faults \n]
  exit 1
}
set die_width [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]
set signal_pins [lsort [dict keys [dict filter $def_pins script {pin entry} {expr {[dict get $entry use] eq "SIGNAL"}}]]]

# gds
if {[file mtime $final/$design.gds] < [file mtime $final/$design.def]} {
  fault "the final GDS is older than the final DEF"
}
if {[present $design.gds] && [catch {exec cmp -s $views/$design.gds $final/$design.gds}]} {
  fault "$design.gds differs from the final GDS"
}

# liberty
foreach {corner voltage} $voltages {
  set name ${design}_$corner.lib
  if {![present $name]} {
    continue
  }
  set text [slurp $views/$name]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> found] || $found != $voltage} {
    fault "$name is not at $voltage V"
  }
  if {![regexp "cell\\s*\\(\"?$design\"?\\)" $text]} {
    fault "$name has no cell $design"
  }
  set lib_pins [lsort [lmap {-> pin} [regexp -all -inline {\spin\s*\(\s*"?([^")]+)"?\s*\)} $text] {set pin}]]
  if {$lib_pins ne $signal_pins} {
    fault "$name has [llength $lib_pins] pins, the final DEF [llength $signal_pins] signal pins, or other names"
  }
}

# spef
# Every corner must be OpenROAD's extraction of the final DEF, the one that sign-off
# times. The kit has one set of extraction rules, so the corners' files differ only in
# their date line.
set first_spef ""
foreach corner [dict keys $voltages] {
  set name ${design}_$corner.spef
  if {![present $name]} {
    continue
  }
  set file [open $views/$name]
  set head [read $file 2000]
  close $file
  if {![regexp "\\*DESIGN \"$design\"" $head]} {
    fault "$name is not of $design"
  }
  if {![regexp {\*PROGRAM "([^"]*)"} $head -> program] || $program ne "OpenROAD"} {
    fault "$name was not written by OpenROAD's extraction"
  }
  if {[catch {exec grep -c {^\*D_NET } $views/$name} count]} {
    set count 0
  }
  if {$count != $extracted} {
    fault "$name has $count nets, the final DEF $extracted with wires"
  }
  set body [lindex [exec grep -v {^\*DATE } $views/$name | sha256sum] 0]
  if {$first_spef eq ""} {
    set first_spef [list $name $body]
  } elseif {$body ne [lindex $first_spef 1]} {
    fault "$name is another extraction than [lindex $first_spef 0]"
  }
}

# constraints of each mode
set sdc_periods {}
set named_cells {}
foreach {mode clocks} $periods {
  set name ${design}_$mode.sdc
  if {![present $name]} {
    continue
  }
  set text [slurp $views/$name]
  foreach {-> clock period} [regexp -all -inline {create_clock -name (\S+) -period ([0-9.]+)} $text] {
    dict set sdc_periods $mode $clock $period
  }
  dict for {clock period} $clocks {
    if {![dict exists $sdc_periods $mode $clock] || [dict get $sdc_periods $mode $clock] != $period} {
      fault "$name does not give $clock a period of $period ps"
    }
  }
  set scan_en [expr {$mode eq "shift"}]
  if {![regexp "set_case_analysis $scan_en \\\[get_ports \\{scan_en\\}\\\]" $text]} {
    fault "$name does not hold scan_en at $scan_en"
  }
  if {[regexp {(^|\n)\s*source } $text]} {
    fault "$name sources another file"
  }
  foreach {-> pin} [regexp -all -inline {get_pins \{([^\}]+)\}} $text] {
    dict set named_cells [file dirname $pin] $name
  }
}

# cells that the mode constraints name, in the final layout
if {[dict size $named_cells]} {
  set file [open $final/$design.def]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) } $line -> cell]} {
      set cell [string map {\\ {}} $cell]
      if {[dict exists $named_cells $cell]} {
        dict unset named_cells $cell
      }
    }
  }
  close $file
  dict for {cell name} $named_cells {
    fault "$name names $cell, which the final DEF lacks"
  }
}

# timing reports
foreach {mode corner} $timings {
  set name timing_${mode}_$corner.rpt
  if {![present $name]} {
    continue
  }
  set text [slurp $views/$name]
  set lines [split $text \n]
  if {[lindex $lines 0] ne "$design, mode $mode, corner $corner"} {
    fault "$name does not name mode $mode and corner $corner"
  }
  set read [lindex $lines 1]
  if {![string match "libraries: *" $read] || [string first [dict get $libraries $corner] $read] < 0} {
    fault "$name was not timed with the $corner libraries"
  }
  dict for {other pattern} $libraries {
    if {$other ne $corner && [string first $pattern $read] >= 0} {
      fault "$name was timed with $other libraries too"
    }
  }
  if {[lindex $lines 2] ne "parasitics: ${design}_$corner.spef"} {
    fault "$name was not timed with the $corner parasitics"
  }
  set found {}
  foreach {-> clock period} [regexp -all -line -inline {^(\w+)\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+$} $text] {
    dict set found $clock $period
  }
  dict for {clock period} [dict get $periods $mode] {
    if {![dict exists $found $clock] || [dict get $found $clock] != $period} {
      fault "$name does not time $clock at $period ps"
    } elseif {[dict exists $sdc_periods $mode $clock] && [dict get $sdc_periods $mode $clock] != [dict get $found $clock]} {
      fault "$name times $clock at another period than ${design}_$mode.sdc"
    }
    if {![regexp "\nmean insertion $clock -?\[0-9.\]+\n" $text]} {
      fault "$name gives no mean insertion delay of $clock"
    }
  }
  foreach wanted {{worst slack max} {worst slack min} {tns max} {tns min}} {
    if {![regexp "\n$wanted -?\[0-9.\]+\n" $text]} {
      fault "$name lacks $wanted"
    }
  }
  foreach check {max min} {
    if {[string first "Path Type: $check" $text] < 0} {
      fault "$name holds no $check path"
    }
  }
}

# abstract against the final die, pins and M7 straps
if {[present $design.lef]} {
  set text [slurp $views/$design.lef]
  set height 0
  if {![regexp "MACRO $design\n" $text] || ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    fault "$design.lef has no size for macro $design"
  } elseif {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
    fault "$design.lef is $width by $height um, the final die $die_width by $die_height um"
  }
  foreach layer {V7 M8 V8 M9 V9 Pad} {
    if {[regexp "LAYER $layer\\s*;" $text]} {
      fault "$design.lef has shapes on $layer"
    }
  }
  set lef_pins {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set lef_pins $pin ""
    } elseif {$pin ne "" && $line eq "  END $pin"} {
      set pin ""
    } elseif {$pin ne ""} {
      dict append lef_pins $pin "$line\n"
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $lef_pins $supply]} {
      fault "$design.lef has no pin $supply"
      continue
    }
    set body [dict get $lef_pins $supply]
    if {[lsort -unique [regexp -all -inline {LAYER \S+} $body]] ne "{LAYER M7}"} {
      fault "$design.lef has pin $supply on other layers than M7"
    } else {
      set full [regexp -all "RECT +\\S+ +0 +\\S+ +$height ;" $body]
      if {$full == 0 || $full != [dict get $straps $supply]} {
        fault "$design.lef has $full straps of $supply over the whole height, the final DEF [dict get $straps $supply]"
      }
    }
  }

  # direction, layer and shape of the signal pins
  set moved 0
  foreach pin $signal_pins {
    if {![dict exists $lef_pins $pin]} {
      fault "$design.lef lacks pin $pin"
      continue
    }
    set body [dict get $lef_pins $pin]
    set entry [dict get $def_pins $pin]
    lassign [dict get $entry place] x y orient
    set boxes [dict get $entry boxes]
    if {[llength $boxes] != 1 || $orient ne "N"} {
      fault "the final DEF gives pin $pin a shape that the check can't read"
      continue
    }
    lassign [lindex $boxes 0] layer lx ly ux uy
    set wanted [lmap value [list [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]] {
      format %.3f [expr {$value / double($units)}]
    }]
    if {![regexp {DIRECTION (\S+) ;} $body -> direction] || $direction ne [dict get $entry direction]} {
      fault "$design.lef gives pin $pin another direction than the final DEF"
    }
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> found_layer a b c d]
        || $found_layer ne $layer || [lmap value [list $a $b $c $d] {format %.3f $value}] ne $wanted} {
      incr moved
      if {$moved <= 5} {
        fault "$design.lef has pin $pin elsewhere than the final DEF ($layer $wanted)"
      }
    }
  }
  if {$moved > 5} {
    fault "$design.lef has [expr {$moved - 5}] more pins elsewhere than the final DEF"
  }
  foreach pin [dict keys $lef_pins] {
    if {$pin ni {VDD VSS} && ![dict exists $def_pins $pin]} {
      fault "$design.lef has pin $pin, which the final DEF lacks"
    }
  }
}

# netlist
if {[present $design.v]} {
  set file [open $views/$design.v]
  set instances 0
  set wires 0
  set ports 0
  set scan 0
  set header 1
  while {[gets $file line] >= 0} {
    if {$header} {
      if {[regexp "^module $design\\s*\\(" $line]} {
        set header 0
      }
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+;} $line -> kind high low]} {
      incr ports [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
    } elseif {[regexp {^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?\S+} $line -> high low]} {
      incr wires [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
    } elseif {[regexp {^ ([A-Za-z_]\w*) +\S+ +\(} $line -> master]} {
      incr instances
      if {[regexp {^(FILLER|TAPCELL)} $master]} {
        fault "$design.v holds filler or tap cells"
      }
    }
    if {[string first ".SI(" $line] >= 0} {
      incr scan
    }
  }
  close $file
  if {$header} {
    fault "$design.v has no module $design"
  }
  if {$instances != $cells} {
    fault "$design.v has $instances instances, the final DEF $cells cells and macros without fill and taps"
  }
  if {$wires + $ports != $nets} {
    fault "$design.v has [expr {$wires + $ports}] nets, the final DEF $nets"
  }
  if {$scan == 0} {
    fault "$design.v has no scan flip-flops"
  }
}

if {[llength $faults]} {
  puts [join $faults \n]
  puts "FAIL [llength $faults] faults in the views of $design in $views"
  exit 1
}
set built [lmap commit [dict keys $commits] {regsub {^(\w{12})\w+} $commit {\1}}]
puts "[llength $names] views of $design in $views match the final DEF (sha256 [string range $final_def 0 11]), built at [join $built {, }]"
