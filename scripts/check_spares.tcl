source flow/settings.tcl

set layout $build_dir/place/$design.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
}

# largest distance to a spare, centre to centre along the axes
set spare_reach 30.0
set gate_kinds {inv buf nand2 nor2 aoi21 aoi22 oai21 oai22 xor2 xnor2 tie}
set clock_domains {core_clk cfg_clk}

# sections
if {![file readable $layout]} {
  puts "FAIL no layout at $layout"
  exit 1
}
set sections {}
set stream [open $layout]
while {[gets $stream line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|NETS) \d+ ;} $line -> name]} {
    lappend sections $name
  }
}
close $stream
foreach name {COMPONENTS PINS NETS} {
  if {$name ni $sections} {
    puts "FAIL no $name section in $layout"
    exit 1
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fail {message} {
  global faults
  lappend faults "FAIL $message"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# clock domain of a flop
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "through $master"
    }
  }
  return unclocked
}

# the farthest of the cells from the nearest of the spares, as {distance cell}
# A cell's search stops at the first spare nearer than the worst so far, since
# that cell can no longer be the farthest.
proc farthest {cells spares} {
  set worst 0.0
  set worst_cell ""
  foreach {name x y} $cells {
    set nearest ""
    foreach {spare_x spare_y} $spares {
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      if {$nearest <= $worst} {
        break
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  return [list $worst $worst_cell]
}

# a spare gate's inputs all on tie cells and its output driving nothing
proc spare_gate_is_open {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# spares, twins and logic
set spares {}
set masters {}
set logic {}
set flops {}
set twins {}
set live_ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "$name is not placed"
    continue
  }
  if {[regexp {^spare_[^_]+_([a-z0-9]+)_\d+$} $name -> kind]} {
    if {$kind ni {flop tie} && ![spare_gate_is_open $inst]} {
      fail "$name has an input off its ties or a load on its output"
    }
    if {$kind eq "flop"} {
      set kind [clock_source [[$inst findITerm CLK] getNet]]
      if {$kind ni $clock_domains} {
        fail "$name is clocked $kind"
      }
      set kind "flop $kind"
    }
    dict lappend spares $kind {*}[centre $inst]
    dict set masters $kind $master_name 1
    continue
  }
  if {[regexp {^u_host\.g_revision_bit\\?\[(\d+)\\?\]\.u_revision_tie\.g_(low|high)\.u_tie$} $name -> bit]} {
    dict set live_ties $bit $inst
  }
  if {[regexp {^revision_twin_(\d+)$} $name -> bit]} {
    dict set twins $bit $inst
    continue
  }
  lappend logic $name {*}[centre $inst]
  if {[regexp {^(SDF|DFF)} $master_name]} {
    dict lappend flops [clock_source [[$inst findITerm CLK] getNet]] $name {*}[centre $inst]
  }
}

# gates and ties
set lines [list [format "%-20s %6s  %-24s %9s  %s" kind spares master "reach um" "farthest cell"]]
set total 0
foreach kind $gate_kinds {
  if {![dict exists $spares $kind]} {
    fail "no $kind spares"
    continue
  }
  set places [dict get $spares $kind]
  lassign [farthest $logic $places] reach cell
  incr total [expr {[llength $places] / 2}]
  lappend lines [format "%-20s %6d  %-24s %9.1f  %s" $kind [expr {[llength $places] / 2}] \
    [join [dict keys [dict get $masters $kind]] ,] $reach $cell]
  if {$reach > $spare_reach} {
    fail [format "%s lies %.1f um from the nearest %s spare, over %.1f" $cell $reach $kind $spare_reach]
  }
}

# flip-flops by clock domain
foreach domain $clock_domains {
  set kind "flop $domain"
  if {![dict exists $spares $kind]} {
    fail "no spare flip-flops on $domain"
    continue
  }
  if {![dict exists $flops $domain]} {
    fail "no flip-flops on $domain"
    continue
  }
  set places [dict get $spares $kind]
  lassign [farthest [dict get $flops $domain] $places] reach cell
  incr total [expr {[llength $places] / 2}]
  lappend lines [format "%-20s %6d  %-24s %9.1f  %s" $kind [expr {[llength $places] / 2}] \
    [join [dict keys [dict get $masters $kind]] ,] $reach $cell]
  if {$reach > $spare_reach} {
    fail [format "%s lies %.1f um from the nearest spare flip-flop of %s, over %.1f" $cell $reach $domain $spare_reach]
  }
}
foreach kind [dict keys $spares] {
  if {$kind ni $gate_kinds && ![regexp {^flop (\S+)$} $kind -> domain]} {
    fail "[expr {[llength [dict get $spares $kind]] / 2}] spares of an unknown kind $kind"
  }
}
lappend lines "$total spares, reach from [expr {[llength $logic] / 3}] placed cells, limit $spare_reach um, in $layout"
puts [join $lines \n]

# revision twins
# Each stands beside the live tie of its bit, is its opposite and drives nothing.
set opposite {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $live_ties $bit] || ![dict exists $twins $bit]} {
    fail "revision bit $bit lacks its live tie or its twin"
    continue
  }
  set live [dict get $live_ties $bit]
  set twin [dict get $twins $bit]
  set loads 0
  foreach iterm [$twin getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  lassign [centre $live] live_x live_y
  lassign [centre $twin] twin_x twin_y
  set distance [expr {abs($live_x - $twin_x) + abs($live_y - $twin_y)}]
  puts [format "revision bit %d: %s, twin %s %.1f um away, %d loads on the twin" $bit \
    [[$live getMaster] getName] [[$twin getMaster] getName] $distance $loads]
  set live_master [[$live getMaster] getName]
  if {![dict exists $opposite $live_master] || [dict get $opposite $live_master] ne [[$twin getMaster] getName] || $loads > 0} {
    fail "revision twin $bit is not an open opposite of its live tie"
  }
}

if {[llength $faults] > 0} {
  puts [join $faults \n]
  puts "spares: FAIL"
  exit 1
}
puts "spares: PASS"
