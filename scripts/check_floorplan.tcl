source flow/settings.tcl

set layout $build_dir/place/$design.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
}

# targets of the specification
set utilization_target 0.48
set utilization_band 0.015
set outline_tolerance 0.01
set chain_count 16
set chain_length_limit 750
set top_layer M7
set end_share 0.25
set channel_tolerance 1.0

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $layout

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# utilization
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_band}] utilization \
  [format "%.1f%% of a %.1f um2 core, target %.0f%% within %.1f points" [expr {100 * $utilization}] \
  $core_area [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]

# outline
# The 5:1 core keeps the die's ratio through side margins five times the top and
# bottom ones. A core with the same margin on every edge, as the derivative's, is not
# held to it, and only its die is.
set boxes [list die $die]
set equal_margins [expr {[$core xMin] - [$die xMin] == [$core yMin] - [$die yMin]}]
if {!$equal_margins} {
  lappend boxes core $core
}
foreach {name box} $boxes {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  verdict [expr {abs($ratio / $outline_ratio - 1) <= $outline_tolerance}] "$name outline" \
    [format "%.3f x %.3f um, %.3f to 1" [um [$box dx]] [um [$box dy]] $ratio]
}
if {$equal_margins} {
  puts [format "core outline: %.3f x %.3f um, %.3f to 1, not held, with equal margins" [um [$core dx]] [um [$core dy]] \
    [expr {double([$core dx]) / [$core dy]}]]
}

# macro keep-outs
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "macro keep-outs" \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# macro orientation
# The pin edge is the side of the macro that its signal pins touch after placement.
proc pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      return west
    }
    if {[$pin xMax] == [$box xMax]} {
      return east
    }
    return other
  }
}
proc pair_index {inst} {
  if {[regexp {g_pair\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    return $index
  }
  return ""
}
set sample_macros {}
set stores {}
set wrong {}
foreach macro $macros {
  set name [$macro getName]
  set edge [pin_edge $macro]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend wrong "$name is [$macro getOrient]"
  }
  if {[string match $sample_buffer_macros $name]} {
    lappend sample_macros $macro
  } elseif {[string match $covariance_store_macro $name] || [string match $steering_store_macro $name]} {
    lappend stores $macro
    if {$edge ne "east" || ($macro_arrangement eq "north_row" && [[$macro getBBox] xMin] != [$core xMin])} {
      lappend wrong "$name faces $edge"
    }
  } else {
    lappend wrong "$name has no role"
  }
}
if {$macro_arrangement eq "north_row"} {
  set store_name "west macros"
  set store_rule "at the west edge facing east"
} else {
  set store_name "store macros"
  set store_rule "stacked at the south edge facing east"
  set lowest [lindex [lsort -integer [lmap store $stores {[$store getBBox] yMin}]] 0]
  if {[llength $stores] > 0 && $lowest - [$core yMin] > $row_height * $dbu} {
    lappend wrong [format "the stores stand %.3f um above the south edge" [um [expr {$lowest - [$core yMin]}]]]
  }
  if {[llength [lsort -unique [lmap store $stores {[$store getBBox] xMin}]]] > 1} {
    lappend wrong "the stores are not stacked"
  }
}
verdict [expr {[llength $wrong] == 0 && [llength $macros] == 10}] $store_name \
  "[llength $macros] macros, covariance and steering stores $store_rule [join $wrong {, }]"

# A pair is an east-facing macro and a west-facing one on the same rows across a channel.
set channels {}
set pairs {}
foreach macro $sample_macros {
  if {[pin_edge $macro] ne "east"} {
    continue
  }
  set box [$macro getBBox]
  foreach other $sample_macros {
    set facing [$other getBBox]
    set gap [um [expr {[$facing xMin] - [$box xMax]}]]
    if {[pin_edge $other] eq "west" && [$facing yMin] == [$box yMin] && abs($gap - $channel_width) <= $channel_tolerance} {
      lappend channels [list [$box xMax] [$facing xMin]]
      set index [pair_index $macro]
      if {$index eq "" || $index ne [pair_index $other]} {
        set index "[$macro getName]"
      }
      dict set pairs $index [list [$box xMin] [expr {min([$box yMin], [$facing yMin])}] \
        [$facing xMax] [expr {max([$box yMax], [$facing yMax])}]]
    }
  }
}
if {$macro_arrangement eq "north_row"} {
  set north_row 1
  foreach macro $sample_macros {
    if {[$core yMax] - [[$macro getBBox] yMax] > $row_height * $dbu} {
      set north_row 0
    }
  }
  verdict [expr {[llength $sample_macros] == 8 && [llength $channels] == 4 && $north_row}] "sample macros" \
    "[llength $sample_macros] macros along the north edge in [llength $channels] facing pairs"
} else {
  # column flush with the core's west and north edges, pair 0 at the north
  set column_faults {}
  set tops {}
  foreach macro $sample_macros {
    lappend tops [[$macro getBBox] yMax]
    if {[pin_edge $macro] eq "east" && [[$macro getBBox] xMin] - [$core xMin] > $row_height * $dbu} {
      lappend column_faults "[$macro getName] off the west edge"
    }
  }
  if {[llength $tops] > 0 && [$core yMax] - [lindex [lsort -integer $tops] end] > $row_height * $dbu} {
    lappend column_faults "the column stands off the north edge"
  }
  set above ""
  for {set pair 0} {$pair < 4} {incr pair} {
    if {![dict exists $pairs $pair]} {
      lappend column_faults "pair $pair is not a facing pair"
      continue
    }
    set rows [dict get $pairs $pair]
    if {$above ne "" && [lindex $rows 3] > [lindex $above 1]} {
      lappend column_faults "pair $pair is not below pair [expr {$pair - 1}]"
    }
    set above $rows
  }
  verdict [expr {[llength $sample_macros] == 8 && [llength $channels] == 4 && [llength $column_faults] == 0}] \
    "sample macros" "[llength $sample_macros] macros in a column at the west edge, pair 0 at the north, in [llength $channels] facing pairs [join $column_faults {, }]"
}

# pin sides and layers
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
set misplaced {}
set wrong_layers {}
set strays {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set edge [side $bterm]
  set expected $control_pin_edge
  if {[string match s_axis_* $name]} {
    set expected $sample_pin_edge
  } elseif {[string match m_axis_* $name]} {
    set expected $beam_pin_edge
  } elseif {[string match scan_* $name]} {
    set expected $scan_pin_edge
  }
  if {$edge ne $expected} {
    lappend misplaced "$name $edge"
  }
  set layers [expr {[dict exists $pin_layers $edge] ? [dict get $pin_layers $edge] : {}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend wrong_layers "$name $edge $layer"
      }
    }
  }
  if {[regexp {^s_axis_tdata\[(\d+)\]$} $name -> bit]} {
    set box [$bterm getBBox]
    set group [expr {$bit / 64}]
    set over ""
    if {$macro_arrangement eq "north_row"} {
      foreach channel $channels {
        if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} {
          set over [lindex $channel 0]
        }
      }
    } else {
      # beside the rows of one pair, which must be the pair of the bits
      dict for {pair rows} $pairs {
        if {$edge eq $sample_pin_edge && [$box yMin] >= [lindex $rows 1] && [$box yMax] <= [lindex $rows 3]} {
          set over $pair
        }
      }
      if {$over ne $group} {
        set over ""
      }
    }
    dict lappend over_channel $group $over
    if {$over eq ""} {
      lappend strays $name
    }
  }
}
set rest "the rest $control_pin_edge"
if {$scan_pin_edge ne $control_pin_edge} {
  set rest "scan $scan_pin_edge, $rest"
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  "$ports ports, samples $sample_pin_edge, beams $beam_pin_edge, $rest [lrange $misplaced 0 3]"
verdict [expr {[llength $wrong_layers] == 0}] "pin layers" \
  "$ports ports, [join [lmap {edge layers} $pin_layers {format "%s on %s" $edge [join $layers " or "]}] {, }] [lrange $wrong_layers 0 3]"
set split 0
dict for {group places} $over_channel {
  if {[llength [lsort -unique $places]] != 1} {
    incr split
  }
}
if {$macro_arrangement eq "north_row"} {
  verdict [expr {[llength $strays] == 0 && $split == 0}] "sample pins" \
    "[llength $strays] s_axis_tdata pins outside a channel, $split channel pairs split [lrange $strays 0 3]"
} else {
  verdict [expr {[llength $strays] == 0 && $split == 0 && [dict size $over_channel] == 4}] "sample pins" \
    "[llength $strays] s_axis_tdata pins off the $sample_pin_edge edge beside their own pair's rows, $split pairs split [lrange $strays 0 3]"
}

# scan chains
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
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# The walk from a flop's output passes repair buffers and inverters, and the AND
# that holds scan_out low, and stops at scan inputs.
proc scan_fanout {net} {
  global scan_gate_cell
  set inputs {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0 && [llength $seen] < 64} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] || $master eq $scan_gate_cell} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $seen]
}

# distance of a cell from the scan pins' edge, in database units
proc depth {inst} {
  global scan_pin_edge
  set box [$inst getBBox]
  switch $scan_pin_edge {
    west {return [$box xMin]}
    east {return [expr {-[$box xMax]}]}
    south {return [$box yMin]}
    north {return [expr {-[$box yMax]}]}
  }
  error "no scan pin edge $scan_pin_edge"
}

set on_chain {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "$chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set members {}
  set domains {}
  while {[llength $members] <= 2 * $chain_length_limit} {
    lassign [scan_fanout $net] inputs seen
    if {[llength $inputs] != 1} {
      break
    }
    set next [lindex $inputs 0]
    lappend members $next
    lappend domains [clock_port [[$next findITerm CLK] getNet]]
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $inputs] > 1} {
    lappend chain_faults "$chain forks after [llength $members] flops"
  }
  if {[lsearch -exact $seen [$scan_out getNet]] < 0} {
    lappend chain_faults "$chain does not reach scan_out\[$chain\]"
  }
  set domains [lsort -unique $domains]
  lappend lengths [llength $members]
  if {[llength $domains] != 1 || $domains eq "none"} {
    lappend chain_faults "$chain spans {$domains}"
  }
  if {[llength $members] == 0 || [llength $members] > $chain_length_limit} {
    lappend chain_faults "$chain holds [llength $members] flops"
    continue
  }
  set places [lsort -integer [lmap member $members {depth $member}]]
  set limit [expr {[lindex $places 0] + $end_share * ([lindex $places end] - [lindex $places 0])}]
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if {[depth $end] > $limit} {
      lappend chain_faults "$chain ends at [$end getName], away from its $scan_pin_edge end"
    }
  }
  foreach member $members {
    dict incr on_chain [$member getName]
  }
}
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend chain_faults "[$inst getName] is not a scan flop"
  }
  if {[regexp {^SDF[HL]x} $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]] || [dict get $on_chain [$inst getName]] != 1} {
      incr off_chain
    }
  }
}
if {$off_chain > 0} {
  lappend chain_faults "$off_chain scan flops on no chain or on several"
}
verdict [expr {[llength $chain_faults] == 0}] "scan chains" \
  "$scan_flops flops in $chain_count chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end], each in one domain and ending at its $scan_pin_edge end [join [lrange $chain_faults 0 3] {; }]"

# routing layers
# Wires, vias and pins are read from the DEF's text, where every layer is named.
set above {}
set section ""
set stream [open $layout]
while {[gets $stream line] >= 0} {
  if {[regexp {^(VIAS|PINS|SPECIALNETS|NETS) } $line -> name]} {
    set section $name
  } elseif {[regexp {^END (VIAS|PINS|SPECIALNETS|NETS)} $line]} {
    set section ""
  } elseif {$section ne "" && [regexp {\m(M8|M9|Pad|VIA78\w*|VIA89\w*|VIA9Pad\w*)\M} $line -> layer]} {
    lappend above "$section $layer"
  }
}
close $stream
set levels [list [[$tech findLayer $min_routing_layer] getRoutingLevel] [[$tech findLayer $max_routing_layer] getRoutingLevel]]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above [lsort -unique $above]
verdict [expr {[lindex $levels 1] <= $top_level && [lindex $levels 0] >= 1 && [llength $above] == 0}] "routing layers" \
  "the flow routes on $min_routing_layer to $max_routing_layer, [llength $above] kinds of shape above $top_layer [lrange $above 0 3]"

puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
