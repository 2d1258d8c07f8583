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
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# revision ties
# The netlist carries no attributes, so the ties of the metal revision and their nets
# are held here, before any repair can rename, share or duplicate them.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_host\.g_revision_bit\\?\[\d+\\?\]\.u_revision_tie\.} [$inst getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 8} {
  error "[llength $revision_ties] revision ties in the netlist, not 8"
}
foreach inst $revision_ties {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# scan flop swap
# SDFH holds the complement of D like DFFHQN, so the function is kept and only the
# shift path inverts at every stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    continue
  }
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    error "no scan twin for [$inst getName] ($master_name)"
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flop swap: $swapped flip-flops"

# outline
lassign $die_size die_width die_height
lassign $core_area margin_x margin_y core_right core_top
set core_width [expr {$core_right - $margin_x}]
set core_height [expr {$core_top - $margin_y}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6} {
  error "core height $core_height um is not a whole number of rows"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "core %.3f x %.3f um, %d rows, cells %.1f um2, macros %.1f um2, %.1f%% before placement" \
  $core_width $core_height $rows $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# macro roles
# The unit comes from the instance name. A sample-buffer macro belongs to the channel
# pair whose s_axis_tdata bits reach its write data through the beat register.
proc sample_pair {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^wd_in\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach bterm [$net getBTerms] {
          if {[regexp {^s_axis_tdata\[(\d+)\]$} [$bterm getName] -> bit]} {
            lappend pairs [expr {$bit / 64}]
          }
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal] || [[$driver getInst] isBlock]} {
            continue
          }
          foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  set pairs [lsort -unique $pairs]
  if {[llength $pairs] != 1} {
    error "[$inst getName]: write data traces to sample pairs {$pairs}"
  }
  return [lindex $pairs 0]
}

set sample_macros {}
set covariance_macro {}
set steering_macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[string match $sample_buffer_macros $name]} {
    lappend sample_macros [list [sample_pair $inst] $name $inst]
  } elseif {[string match $covariance_store_macro $name]} {
    lappend covariance_macro $inst
  } elseif {[string match $steering_store_macro $name]} {
    lappend steering_macro $inst
  } else {
    error "no role for macro $name"
  }
}
if {[llength $sample_macros] != 8 || [llength $covariance_macro] != 1 || [llength $steering_macro] != 1} {
  error "expected 8 sample, 1 covariance and 1 steering macro"
}

# macro placement
set sram [$db findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
proc snap {value grid} {
  return [expr {$grid * round($value / $grid)}]
}

# The macros' M4 pins meet the track grid only where a macro's origin is a multiple
# of the M4 pitch, so the north row may sit up to one track below the core's edge.
set track [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
set north_y [expr {$track * floor(($core_uy - $macro_height) / $track + 1e-6)}]
set south_y [expr {$track * ceil($core_ly / $track - 1e-6)}]

if {$macro_arrangement eq "north_row"} {
  # west end, pin edges facing east
  place_macro -macro_name [$covariance_macro getName] -orientation MY -location [list $core_lx $north_y]
  place_macro -macro_name [$steering_macro getName] -orientation MY -location [list $core_lx $south_y]

  # north row of facing pairs
  set pair_width [expr {2 * $macro_width + $channel_width}]
  set row_start [expr {$core_lx + $macro_width + $west_end_space}]
  set pair_gap [expr {($core_ux - $row_start - 4 * $pair_width) / 4}]
  set channel_centers {}
  foreach {pair} {0 1 2 3} {
    set banks [lsort -index 1 [lsearch -all -inline -index 0 $sample_macros $pair]]
    if {[llength $banks] != 2} {
      error "sample pair $pair has [llength $banks] macros"
    }
    set left [snap [expr {$row_start + $pair_gap / 2 + $pair * ($pair_width + $pair_gap) - $core_lx}] $site_width]
    set left [expr {$core_lx + $left}]
    set right [expr {$left + $macro_width + $channel_width}]
    place_macro -macro_name [lindex $banks 0 1] -orientation MY -location [list $left $north_y]
    place_macro -macro_name [lindex $banks 1 1] -orientation R0 -location [list $right $north_y]
    lappend channel_centers [expr {$left + $macro_width + $channel_width / 2}]
  }
} elseif {$macro_arrangement eq "west_column"} {
  # column of facing pairs along the west edge, pair 0 at the north
  set pair_width [expr {2 * $macro_width + $channel_width}]
  set pair_rows {}
  foreach {pair} {0 1 2 3} {
    set banks [lsort -index 1 [lsearch -all -inline -index 0 $sample_macros $pair]]
    if {[llength $banks] != 2} {
      error "sample pair $pair has [llength $banks] macros"
    }
    set bottom [expr {$north_y - $pair * $track * ceil(($macro_height + $pair_gap) / $track - 1e-6)}]
    set right [expr {$core_lx + $macro_width + $channel_width}]
    place_macro -macro_name [lindex $banks 0 1] -orientation MY -location [list $core_lx $bottom]
    place_macro -macro_name [lindex $banks 1 1] -orientation R0 -location [list $right $bottom]
    lappend pair_rows [list $bottom [expr {$bottom + $macro_height}]]
  }

  # stores stacked at the south edge east of the column, pin edges facing east
  set store_x [expr {$core_lx + [snap [expr {$pair_width + $store_offset}] $site_width]}]
  set store_pitch [expr {$track * ceil(($macro_height + $pair_gap) / $track - 1e-6)}]
  place_macro -macro_name [$steering_macro getName] -orientation MY -location [list $store_x $south_y]
  place_macro -macro_name [$covariance_macro getName] -orientation MY \
    -location [list $store_x [expr {$south_y + $store_pitch}]]
} else {
  error "unknown macro arrangement $macro_arrangement"
}

# macro legality
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  $inst setPlacementStatus FIRM
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$inst getName] overlaps another macro"
    }
  }
  lappend boxes $box
}

# pins
# Where an edge has two layers, neighbouring pins alternate between them.
proc spread {ports layers edge from to} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc pair_bits {pair} {
  set bits {}
  for {set bit [expr {64 * $pair}]} {$bit < 64 * ($pair + 1)} {incr bit} {
    lappend bits "s_axis_tdata\[$bit\]"
  }
  return $bits
}
set beam_ports [concat [lrange [ports m_axis_tdata*] 0 63] m_axis_tvalid m_axis_tlast m_axis_tready \
  [lrange [ports m_axis_tdata*] 64 end]]
set sample_layers [dict get $pin_layers $sample_pin_edge]
set beam_layers [dict get $pin_layers $beam_pin_edge]
set control_layers [dict get $pin_layers $control_pin_edge]

if {$macro_arrangement eq "north_row"} {
  # samples over their channels
  foreach pair {0 1 2 3} center $channel_centers {
    set half [expr {$channel_width / 2 - $macro_halo}]
    spread [pair_bits $pair] $sample_layers north [expr {$center - $half}] [expr {$center + $half}]
  }
  set middle [expr {([lindex $channel_centers 1] + [lindex $channel_centers 2]) / 2}]
  spread {s_axis_tvalid s_axis_tlast s_axis_tready} $sample_layers north [expr {$middle - 1.5}] [expr {$middle + 1.5}]

  # beams along the south edge
  spread $beam_ports $beam_layers south $row_start $core_ux

  # control, clocks and scan at the west end
  set scan_north {}
  set scan_south {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain < $scan_chains / 2} {
      lappend scan_north "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
      lappend scan_south "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set west_ports [concat \
    $scan_north \
    [ports s_axil_aw*] [ports s_axil_w*] [ports s_axil_b*] \
    core_rst_n core_clk scan_en cfg_clk cfg_rst_n \
    [ports s_axil_ar*] [ports s_axil_r*] \
    $scan_south]
  spread [lreverse $west_ports] $control_layers west $margin_y [expr {$die_height - $margin_y}]
} else {
  # samples beside their pairs, each pair's bits rising with the macros' write data
  foreach pair {0 1 2 3} rows $pair_rows {
    spread [pair_bits $pair] $sample_layers west {*}$rows
  }
  set middle [expr {([lindex $pair_rows 1 0] + [lindex $pair_rows 2 1]) / 2}]
  spread {s_axis_tvalid s_axis_tlast s_axis_tready} $sample_layers west [expr {$middle - 0.75}] [expr {$middle + 0.75}]

  # beams along the east edge, north to south
  spread [lreverse $beam_ports] $beam_layers east $margin_y [expr {$die_height - $margin_y}]

  # clocks and resets at the west end of the south edge, then the AXI4-Lite and scan
  set scan_ports {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set south_ports [concat \
    core_rst_n core_clk scan_en cfg_clk cfg_rst_n \
    [ports s_axil_aw*] [ports s_axil_w*] [ports s_axil_b*] \
    [ports s_axil_ar*] [ports s_axil_r*] \
    $scan_ports]
  spread $south_ports $control_layers south $core_lx [expr {$store_x - $macro_halo}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
