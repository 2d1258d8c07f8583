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

# corners by nominal voltage and library name
set voltages {ss 0.63 tt 0.7 ff 0.77}
set libraries {ss _SS_ tt _TT_ ff _FF_}

# presence, and no view older than the final database
set names [list $design.gds $design.lef $design.v ${design}_func.sdc ${design}_shift.sdc]
foreach corner [dict keys $voltages] {
  lappend names ${design}_$corner.lib ${design}_$corner.spef timing_$corner.rpt
}
set database_time [file mtime $final/$design.odb]
foreach name $names {
  set path $views/$name
  if {![file exists $path]} {
    fault "$name is missing"
  } elseif {[file size $path] == 0} {
    fault "$name is empty"
  } elseif {[file mtime $path] < $database_time} {
    fault "$name is older than the final database"
  }
}
if {[llength $faults]} {
  puts [join $faults \n]
  exit 1
}

# gds
if {[file mtime $final/$design.gds] < $database_time} {
  fault "the final GDS is older than the final database"
}
if {[catch {exec cmp -s $views/$design.gds $final/$design.gds}]} {
  fault "$design.gds differs from the final GDS"
}

# liberty
foreach {corner voltage} $voltages {
  set text [slurp $views/${design}_$corner.lib]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> found] || $found != $voltage} {
    fault "${design}_$corner.lib is not at $voltage V"
  }
  if {![regexp "cell\\s*\\(\"?$design\"?\\)" $text]} {
    fault "${design}_$corner.lib has no cell $design"
  }
}

# spef
# The kit has one set of extraction rules, so the corners' files can only be told from
# other designs, not from each other.
foreach corner [dict keys $voltages] {
  set file [open $views/${design}_$corner.spef]
  set head [read $file 2000]
  close $file
  if {![regexp "\\*DESIGN \"$design\"" $head]} {
    fault "${design}_$corner.spef is not of $design"
  }
}

# timing reports
foreach {corner pattern} $libraries {
  set text [slurp $views/timing_$corner.rpt]
  set lines [split $text \n]
  if {[lindex $lines 0] ne "$design, mode func, corner $corner"} {
    fault "timing_$corner.rpt does not name corner $corner"
  }
  set read [lindex $lines 1]
  if {![string match "libraries: *" $read] || [string first $pattern $read] < 0} {
    fault "timing_$corner.rpt was not timed with the $corner libraries"
  }
  foreach wanted {{wns max} {tns max} {wns min} {tns min}} {
    if {![regexp "\n$wanted -?\[0-9.\]+\n" $text]} {
      fault "timing_$corner.rpt lacks $wanted"
    }
  }
  if {[string first "slack (" $text] < 0} {
    fault "timing_$corner.rpt holds no path"
  }
}

# constraints of each mode
foreach {mode period scan_en} {func 1176.4 0 shift 10000 1} {
  set text [slurp $views/${design}_$mode.sdc]
  if {![regexp {create_clock -name core_clk -period ([0-9.]+)} $text -> found] || $found != $period} {
    fault "${design}_$mode.sdc does not give core_clk a period of $period ps"
  }
  if {![regexp "set_case_analysis $scan_en \\\[get_ports \\{scan_en\\}\\\]" $text]} {
    fault "${design}_$mode.sdc does not hold scan_en at $scan_en"
  }
  if {[regexp {(^|\n)\s*source } $text]} {
    fault "${design}_$mode.sdc sources another file"
  }
}

# abstract against the final die and its M7 straps
set straps {VDD 0 VSS 0}
set file [open $final/$design.def]
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1
  if {[string match "SPECIALNETS *" $line]} {
    set special 1
  }
  if {![info exists special]} {
    continue
  }
  regexp {^\s*- (\S+)} $line -> net
  if {[regexp {M7 \d+ \+ SHAPE STRIPE \( \d+ (-?\d+) \) \( \d+ (-?\d+) \)} $line -> bottom top]
      && $bottom == $y0 && $top == $y1 && [dict exists $straps $net]} {
    dict incr straps $net
  }
  if {[string match "END SPECIALNETS*" $line]} {
    break
  }
}
close $file
set text [slurp $views/$design.lef]
set height 0
if {![info exists x1] || ![info exists units]} {
  fault "the final DEF gives no die area"
} elseif {![regexp "MACRO $design\n" $text] || ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  fault "$design.lef has no size for macro $design"
} elseif {abs($width - ($x1 - $x0) / double($units)) > 1e-3 || abs($height - ($y1 - $y0) / double($units)) > 1e-3} {
  fault "$design.lef is $width by $height um, the final die [expr {($x1 - $x0) / double($units)}] by [expr {($y1 - $y0) / double($units)}] um"
}
foreach layer {V7 M8 V8 M9 V9 Pad} {
  if {[regexp "LAYER $layer\\s*;" $text]} {
    fault "$design.lef has shapes on $layer"
  }
}
foreach supply {VDD VSS} {
  if {![regexp "PIN $supply\\s(.*?)END $supply" $text -> pin]} {
    fault "$design.lef has no pin $supply"
  } elseif {[lsort -unique [regexp -all -inline {LAYER \S+} $pin]] ne "{LAYER M7}"} {
    fault "$design.lef has pin $supply on other layers than M7"
  } else {
    set full [regexp -all "RECT +\\S+ +0 +\\S+ +$height ;" $pin]
    if {$full == 0 || $full != [dict get $straps $supply]} {
      fault "$design.lef has $full straps of $supply over the whole height, the final DEF [dict get $straps $supply]"
    }
  }
}

# netlist
set text [slurp $views/$design.v]
if {![regexp "(^|\n)module $design\\s*\\(" $text]} {
  fault "$design.v has no module $design"
}
if {[regexp {(^|\n)\s*(FILLER|TAPCELL)\S*\s} $text]} {
  fault "$design.v holds filler or tap cells"
}
if {[regexp -all {\.SI\(} $text] == 0} {
  fault "$design.v has no scan flip-flops"
}

if {[llength $faults]} {
  puts [join $faults \n]
  exit 1
}
puts "[llength $names] views of $design in $views match the final database"
