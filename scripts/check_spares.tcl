source flow/settings.tcl

set layout $build_dir/place/$design.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
}

# largest distance to a spare, centre to centre along the axes
set spare_reach 30.0
set twin_distance 5.0
set gate_kinds {inv buf nand2 nor2 aoi21 aoi22 oai21 oai22 xor2 xnor2 tie}
set clock_domains {core_clk cfg_clk}

# contents of one cluster
set core_cluster {inv 2 buf 2 nand2 2 nor2 2 aoi21 1 aoi22 1 oai21 1 oai22 1 xor2 1 xnor2 1 flop 2 tie 3}
set cfg_cluster {flop 2 tie 1}
set kind_masters {
  inv INVx2_ASAP7_75t_L buf BUFx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L xnor2 XNOR2x2_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
}
# The outline's settings give the grid of core_clk clusters, and the cfg_clk flops keep
# a grid of their own.
set cluster_table {}
for {set cluster 0} {$cluster < $spare_columns * $spare_rows} {incr cluster} {
  dict set cluster_table $cluster [dict create domain core_clk kinds $core_cluster]
}
for {set cluster 0} {$cluster < 4} {incr cluster} {
  dict set cluster_table cfg$cluster [dict create domain cfg_clk kinds $cfg_cluster]
}

# spares that an ECO has used, one name a line
set used_file ""
set listed {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used_file $::env(SPARES_USED)
  if {![file readable $used_file]} {
    puts "FAIL no list of used spares at $used_file"
    exit 1
  }
  set stream [open $used_file]
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      dict set listed $line 1
    }
  }
  close $stream
}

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

proc driven_by_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare flip-flop's QN stays on its scan chain, through hold buffers to the next
# scan input or to a chain's output gate, so only a load off that path counts as use.
proc scan_path_only {net {depth 0}} {
  if {$net eq "NULL"} {
    return 1
  }
  if {$depth > 8 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
      continue
    }
    if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[scan_path_only [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
        continue
      }
    }
    return 0
  }
  return 1
}

proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
  return [join $pins " "]
}

# spares, twins and logic
set spares {}
set counts {}
set used {}
set masters {}
set logic {}
set flops {}
set twins {}
set revision_ties {}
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
  if {[regexp {^spare_([^_]+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
    dict incr counts "$cluster $kind"
    if {[dict exists $kind_masters $kind] && [dict get $kind_masters $kind] ne $master_name} {
      fail "$name is $master_name, not [dict get $kind_masters $kind]"
    }
    set use ""
    if {$kind ni {flop tie} && ![spare_gate_is_open $inst]} {
      set use "an input off its ties or a load on its output"
    }
    set clock ""
    if {$kind eq "flop"} {
      set clock [clock_source [[$inst findITerm CLK] getNet]]
      if {$clock ni $clock_domains} {
        fail "$name is clocked $clock"
      }
      if {[dict exists $cluster_table $cluster] && [dict get $cluster_table $cluster domain] ne $clock} {
        fail "$name is on $clock, and cluster $cluster is on [dict get $cluster_table $cluster domain]"
      }
      dict incr counts "domain $clock"
      if {![driven_by_tie [[$inst findITerm D] getNet]]} {
        set use "its D off its tie"
      } elseif {![scan_path_only [[$inst findITerm QN] getNet]]} {
        set use "a load on its QN off the scan chain"
      }
      set kind "flop $clock"
    }
    if {$use ne ""} {
      lappend used [list $name $kind $master_name $use [pin_nets $inst]]
      if {$used_file eq ""} {
        fail "$name has $use"
      } elseif {![dict exists $listed $name]} {
        fail "$name is used, with $use, and is not listed in $used_file"
      }
      dict set listed $name 0
      continue
    }
    dict lappend spares $kind {*}[centre $inst]
    dict set masters $kind $master_name 1
    continue
  }
  if {[regexp {^u_host\.g_revision_bit\\?\[(\d+)\\?\]\.u_revision_tie\.g_(low|high)\.u_tie$} $name -> bit]} {
    dict set revision_ties $bit $inst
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

# used spares
set used_kinds {}
if {[llength $used] > 0} {
  puts [format "%-22s %-14s %-22s %s" "used spare" kind master pins]
}
foreach entry $used {
  lassign $entry name kind master use pins
  dict incr used_kinds $kind
  puts [format "%-22s %-14s %-22s %s" $name $kind $master $pins]
}
dict for {name unused} $listed {
  if {$unused} {
    fail "$name is listed in $used_file and is not a used spare"
  }
}

# count by cluster and kind
set found_clusters {}
set found_totals {}
dict for {key number} $counts {
  lassign $key cluster kind
  if {$cluster eq "domain"} {
    dict incr found_totals "flop $kind" $number
    continue
  }
  dict set found_clusters $cluster $kind $number
  if {$kind ne "flop"} {
    dict incr found_totals $kind $number
  }
}
set expected_totals {}
dict for {cluster entry} $cluster_table {
  dict for {kind number} [dict get $entry kinds] {
    dict incr expected_totals [expr {$kind eq "flop" ? "flop [dict get $entry domain]" : $kind}] $number
  }
  if {![dict exists $found_clusters $cluster]} {
    fail "cluster $cluster holds no spares"
    continue
  }
  set found [dict get $found_clusters $cluster]
  foreach kind [lsort -unique [concat [dict keys [dict get $entry kinds]] [dict keys $found]]] {
    set want [expr {[dict exists $entry kinds $kind] ? [dict get $entry kinds $kind] : 0}]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $want} {
      fail "cluster $cluster holds $have $kind spares, the table gives $want"
    }
  }
}
foreach cluster [dict keys $found_clusters] {
  if {![dict exists $cluster_table $cluster]} {
    fail "spares of an unknown cluster $cluster"
  }
}

# totals and reach by kind, flip-flops by clock domain
set lines [list [format "%-16s %6s %6s %5s  %-22s %9s  %s" kind spares table used master "reach um" "farthest cell"]]
set total 0
set kinds $gate_kinds
foreach domain $clock_domains {
  lappend kinds "flop $domain"
}
foreach kind [dict keys $found_totals] {
  if {$kind ni $kinds} {
    fail "[dict get $found_totals $kind] spares of an unknown kind $kind"
  }
}
foreach kind $kinds {
  set have [expr {[dict exists $found_totals $kind] ? [dict get $found_totals $kind] : 0}]
  set want [dict get $expected_totals $kind]
  set taken [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  incr total $have
  if {$have != $want} {
    fail "$have $kind spares in all, the table gives $want"
  }
  if {[regexp {^flop (\S+)$} $kind -> domain]} {
    if {![dict exists $flops $domain]} {
      fail "no flip-flops on $domain"
      continue
    }
    set cells [dict get $flops $domain]
    set target "spare flip-flop of $domain"
  } else {
    set cells $logic
    set target "$kind spare"
  }
  if {![dict exists $spares $kind]} {
    fail "no unused $kind spares"
    lappend lines [format "%-16s %6d %6d %5d  %-22s %9s" $kind $have $want $taken - -]
    continue
  }
  lassign [farthest $cells [dict get $spares $kind]] reach cell
  lappend lines [format "%-16s %6d %6d %5d  %-22s %9.1f  %s" $kind $have $want $taken \
    [join [dict keys [dict get $masters $kind]] ,] $reach $cell]
  if {$reach > $spare_reach} {
    fail [format "%s lies %.1f um from the nearest unused %s, over %.1f" $cell $reach $target $spare_reach]
  }
}
lappend lines "$total spares, [llength $used] used, reach of the unused from [expr {[llength $logic] / 3}] placed cells, limit $spare_reach um, in $layout"
puts [join $lines \n]

# revision twins
# Exactly one tie of each pair drives the bit's net, and its opposite beside it drives nothing.
set opposite {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set revision 0
set revision_read 1
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $revision_ties $bit] || ![dict exists $twins $bit]} {
    fail "revision bit $bit lacks its tie or its twin"
    set revision_read 0
    continue
  }
  set bit_net "u_host.metal_revision\[$bit\]"
  set drivers {}
  set open {}
  foreach inst [list [dict get $revision_ties $bit] [dict get $twins $bit]] {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [string map {\\ ""} [$net getName]] eq $bit_net} {
      lappend drivers $inst
      continue
    }
    lappend open $inst
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "[$inst getName] of revision bit $bit drives [$net getName], off the bit's net"
    }
  }
  if {[llength $drivers] != 1} {
    fail "net $bit_net is driven by [llength $drivers] of its ties, not exactly one"
    set revision_read 0
    continue
  }
  set live [lindex $drivers 0]
  set spare [lindex $open 0]
  set live_master [[$live getMaster] getName]
  set spare_master [[$spare getMaster] getName]
  lassign [centre $live] live_x live_y
  lassign [centre $spare] spare_x spare_y
  set distance [expr {abs($live_x - $spare_x) + abs($live_y - $spare_y)}]
  set value [string match TIEHI* $live_master]
  set revision [expr {$revision | ($value << $bit)}]
  puts [format "revision bit %d reads %d: live %s %s, open %s %s, %.1f um apart" $bit $value \
    [$live getName] $live_master [$spare getName] $spare_master $distance]
  if {![dict exists $opposite $live_master] || [dict get $opposite $live_master] ne $spare_master} {
    fail "revision bit $bit ties $live_master and $spare_master are not opposite ties"
  }
  if {$distance > $twin_distance} {
    fail [format "revision bit %d ties stand %.1f um apart, over %.1f" $bit $distance $twin_distance]
  }
}
if {$revision_read} {
  puts [format "metal revision in the ties 0x%02X" $revision]
}

if {[llength $faults] > 0} {
  puts [join $faults \n]
  puts "spares: FAIL"
  exit 1
}
puts "spares: PASS"
