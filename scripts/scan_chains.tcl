source flow/settings.tcl

set layout $build_dir/place/$design.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
}
set out_dir build/own/scan
if {[info exists ::env(SCAN_DIR)]} {
  set out_dir $::env(SCAN_DIR)
}
set chain_count 16

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $layout

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set faults {}

# scan_en and the nets of its buffer tree
set scan_enable_nets [dict create [$scan_enable getName] 1]
set open [list $scan_enable]
while {[llength $open] > 0} {
  set open [lassign $open net]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $scan_enable_nets [$out getName]]} {
        dict set scan_enable_nets [$out getName] 1
        lappend open $out
      }
    }
  }
}

# clock domain of a flop
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
  return "too deep"
}

# scan loads of a net
# Buffers, inverters and the AND that holds scan_out low in operation are
# followed, and the inversions on the way are counted. The AND's other input
# may hang on any buffer of scan_en's tree.
proc scan_loads {net} {
  global scan_enable_nets
  set loads {}
  set open [list [list $net 0]]
  while {[llength $open] > 0} {
    set open [lassign $open entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master]} {
        if {$pin eq "SI"} {
          lappend loads [list flop $inst $inversions]
        }
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend open [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
        lappend open [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } elseif {[string match AND2* $master] && $pin eq "A"
                && [dict exists $scan_enable_nets [[[$inst findITerm B] getNet] getName]]} {
        lappend open [list [[$inst findITerm Y] getNet] $inversions]
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# walk each chain
set on_chain {}
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "chain $chain has no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set domains {}
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind load through
    incr inversions $through
    if {$kind eq "port"} {
      set end $load
      break
    }
    if {[dict exists $on_chain [$load getName]]} {
      set end "a loop at [$load getName]"
      break
    }
    dict set on_chain [$load getName] $chain
    incr length
    incr inversions
    set domain [clock_source [[$load findITerm CLK] getNet]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open QN at [$load getName]"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at $end"
  }
  if {[llength $domains] != 1 || [lindex $domains 0] ni {core_clk cfg_clk}} {
    lappend faults "chain $chain is clocked by {$domains}"
  }
  lappend rows [list $chain [join $domains +] $length [expr {$inversions % 2}]]
}

set missing [expr {$scan_flops - [dict size $on_chain]}]
if {$missing != 0} {
  lappend faults "$missing of $scan_flops scan flops lie on no chain"
}

# report
set lines [list [format "%-6s %-9s %7s  %s" chain domain length inverted]]
foreach row $rows {
  lassign $row chain domain length inverted
  lappend lines [format "%-6d %-9s %7d  %s" $chain $domain $length [expr {$inverted ? "yes" : "no"}]]
}
lappend lines "[dict size $on_chain] of $scan_flops scan flops in [llength $rows] chains, from $layout"
foreach fault $faults {
  lappend lines "FAULT $fault"
}
puts [join $lines \n]

file mkdir $out_dir
set stream [open $out_dir/chains.rpt w]
puts $stream [join $lines \n]
close $stream
if {[llength $faults] > 0 || [llength $rows] != $chain_count} {
  file delete $out_dir/chains.svh
  exit 1
}

# chain table for the testbench
set lengths [join [lmap row $rows {lindex $row 2}] ", "]
set inverted [join [lmap row $rows {lindex $row 3}] ", "]
set domains [join [lmap row $rows {format {"%s"} [lindex $row 1]}] ", "]
set stream [open $out_dir/chains.svh w]
puts $stream "localparam int chain_count = $chain_count;"
puts $stream "localparam int scan_flops = $scan_flops;"
puts $stream "localparam int chain_length \[chain_count\] = '{$lengths};"
puts $stream "localparam bit chain_inverted \[chain_count\] = '{$inverted};"
puts $stream "localparam string chain_domain \[chain_count\] = '{$domains};"
close $stream
