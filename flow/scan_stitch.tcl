source flow/settings.tcl
set_layout_threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $build_dir/global_place/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domains
# A flop's domain is the clock port that its clock pin traces back to, through
# clock gates, buffers and inverters.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [$net getName] passes through [$driver getName] ($master)"
    }
  }
  error "clock of [$net getName] is deeper than 32 cells"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops $domain $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "[$inst getName] is not a scan flop"
  }
}

# chains per domain
# Every domain starts with one chain, and the others go one by one to the domain
# whose chains are longest. The length limit is held by the floorplan check.
set share {}
dict for {domain members} $flops {
  dict set share $domain 1
}
for {set used [dict size $share]} {$used < $scan_chains} {incr used} {
  set longest ""
  set length 0
  dict for {domain count} $share {
    set each [expr {double([llength [dict get $flops $domain]]) / $count}]
    if {$each > $length} {
      set longest $domain
      set length $each
    }
  }
  dict incr share $longest
}
if {[dict size $share] > $scan_chains} {
  error "[dict size $share] clock domains for $scan_chains chains"
}

# chain ends
# Each domain, the smallest first, takes the free scan_in pins nearest the mean
# position of its flops along the scan pins' edge, and its bands follow those pins,
# from north to south on a west edge and from east to west on a south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
switch $scan_pin_edge {
  west {
    set along 1
    set across 0
  }
  south {
    set along 0
    set across 1
  }
  default {
    error "scan pins on the $scan_pin_edge edge"
  }
}
set free {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pin_centre [centre [$block findBTerm "scan_in\[$chain\]"]]
  lappend free [list $chain [lindex $pin_centre $along]]
}

set pins {}
foreach entry [lsort -integer -index 1 [lmap {domain count} $share {list $domain $count}]] {
  lassign $entry domain count
  set sum 0.0
  foreach inst [dict get $flops $domain] {
    set sum [expr {$sum + [lindex [centre $inst] $along]}]
  }
  set mean [expr {$sum / [llength [dict get $flops $domain]]}]
  set nearest [lsort -real -index 2 [lmap pin $free {list {*}$pin [expr {abs([lindex $pin 1] - $mean)}]}]]
  set taken [lrange $nearest 0 [expr {$count - 1}]]
  dict set pins $domain [lsort -integer -decreasing -index 1 $taken]
  set free [lmap pin [lrange $nearest $count end] {lrange $pin 0 1}]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $scan_gate_cell]
set report {}
dict for {domain count} $share {
  set members {}
  foreach inst [dict get $flops $domain] {
    lappend members [concat [list $inst] [centre $inst]]
  }
  set members [lsort -integer -decreasing -index [expr {$along + 1}] $members]
  set total [llength $members]

  for {set band 0} {$band < $count} {incr band} {
    set chain [lindex [dict get $pins $domain] $band 0]
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set cells [lrange $members $first $last]

    # Away from the edge along the upper (eastern) flop of each neighbouring pair and
    # back along the other, so that both ends lie at the band's end at the edge.
    set outward {}
    set back {}
    set cells [lsort -integer -increasing -index [expr {$across + 1}] $cells]
    for {set index 0} {$index < [llength $cells]} {incr index 2} {
      set pair [lsort -integer -decreasing -index [expr {$along + 1}] [lrange $cells $index [expr {$index + 1}]]]
      lappend outward [lindex $pair 0]
      if {[llength $pair] > 1} {
        set back [linsert $back 0 [lindex $pair 1]]
      }
    }
    set order [concat $outward $back]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach cell $order {
      set inst [lindex $cell 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # scan_out is held low in operation, so the last flop reaches the port through
    # an AND with scan_en in place of the tie that synthesis left there.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set inputs {}
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
          if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            set tie [[lindex [$input getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
              odb::dbInst_destroy $tie
              odb::dbNet_destroy $input
            }
          }
        }
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    set box [$scan_out getBBox]
    if {$scan_pin_edge eq "west"} {
      $gate setLocation [[$block getCoreArea] xMin] [$box yMin]
    } else {
      $gate setLocation [$box xMin] [[$block getCoreArea] yMin]
    }
    $gate setPlacementStatus PLACED

    set head [[lindex $order 0 0] getName]
    set tail [[lindex $order end 0] getName]
    lappend report [format "%-6d %-10s %6d  %s .. %s" $chain $domain [llength $order] $head $tail]
  }
}
global_connect

file mkdir $build_dir/scan
set report [linsert [lsort -dictionary $report] 0 [format "%-6s %-10s %6s  %s" chain domain flops ends]]
set stream [open $build_dir/scan/chains.rpt w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]

write_db $build_dir/scan/$design.odb
