source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/shares.tcl
set_layout_threads

read_corners
read_db $build_dir/place/$design.odb
read_sdc $flow_sdc
set_dont_use $dont_use
source $platform/setRC.tcl

# Clock wires are estimated with the resistance of M5 (19 ohm/um) in place of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set clock_layers M5-M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# A port that meets logic directly gets a buffer of its own, so that its load and drive
# are the same at every port. It is kept out of the repairs.
set port_buffer BUFx2_ASAP7_75t_L
proc bare_port {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[$iterm isOutputSignal] ne [expr {[$bterm getIoType] eq "OUTPUT"}]} {
      continue
    }
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $cell is_sequential]} {
      return 1
    }
  }
  return 0
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk cfg_clk} || ![bare_port $bterm]} {
    continue
  }
  set cell [insert_buffer -net [sta::db_net_to_sta [$bterm getNet]] -buffer_cell $port_buffer \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $cell
  incr port_buffers
}
puts "$port_buffers port buffers"

# sram clock gates off the tree
# Every SRAM is clocked by a gate of its own. The gates' clock pins are taken off the net
# before the tree is built, because the builder would balance the macros against the
# flops that drive them and leave their hold to buffers. They are connected again
# afterwards, ahead of those flops.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set macro_net [[$inst findITerm clk] getNet]
  set drivers {}
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set gate [lindex $drivers 0]
  if {[llength $drivers] != 1 || ![string match ICG* [[$gate getMaster] getName]] ||
      [llength [$macro_net getITerms]] != 2} {
    error "[$inst getName] is not clocked by a clock gate of its own"
  }
  lappend sram_gates $inst $gate
  [$gate findITerm CLK] disconnect
}

# trees
set tree_skew 25
clock_tree_synthesis -max_skew $tree_skew
estimate_parasitics -placement

# spare flip-flops are sinks of the tree from here on, and kept from the repairs
set_dont_touch [get_cells spare_*_flop_*]

proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner clock} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [arrival $pin $corner $clock]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  expr {$total / $count}
}

proc earliest_driver {inst} {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set earliest ""
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin direction] ne "input" || [string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set time [arrival $pin fast core_clk]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  return $earliest
}

# sram clock gates back on the tree
# Each gate of a macro near the root stands beside its macro's clock pin, since the
# 25 fF pin would slow the trunk, and is fed from the nearest strong core_clk tree net
# that arrives early enough at the fast corner. The wire to the gate and the gate take
# about 40 ps there.
set sram_lead 85.0
set sram_gate_delay 40.0
set tap_drivers {BUFx10_* BUFx12*_* BUFx16f_* BUFx24_*}
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set strong 0
  foreach pattern $tap_drivers {
    if {[string match $pattern [$master getName]]} {
      set strong 1
    }
  }
  if {!$strong} {
    continue
  }
  set time [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] fast core_clk]
  if {$time eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend taps [list $net $time $x $y]
}
set root [lindex [lsort -real -index 1 $taps] 0]
lassign $root root_net root_time root_x root_y

# The net ahead of the root buffer is the earliest point of the tree. It feeds the spine
# below, and a macro near the root whose drivers are clocked too early for every tree net.
set root_buffer [[$root_net getFirstOutput] getInst]
set spine_source ""
foreach iterm [$root_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    set spine_source [$iterm getNet]
    set source_pin [get_pins [$root_buffer getName]/[[$iterm getMTerm] getName]]
  }
}
set source_time [arrival $source_pin fast core_clk]
lassign [[$root_net getFirstOutput] getAvgXY] found source_x source_y

proc place_cell {inst xy} {
  global dbu
  lassign $xy x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Macros farther than this from the root go on the spine below.
set spine_reach 60.0
set spine_macros {}
foreach {inst gate} $sram_gates {
  set name [$inst getName]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  if {abs($x - $root_x) + abs($y - $root_y) > $spine_reach * $dbu} {
    lappend spine_macros [list $inst $x $y $gate]
    continue
  }
  set earliest [earliest_driver $inst]
  set best ""
  set best_distance ""
  foreach tap $taps {
    lassign $tap tap_net time tap_x tap_y
    if {$time > $earliest - $sram_lead - $sram_gate_delay} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq "" && $source_time <= $earliest - $sram_lead - $sram_gate_delay} {
    set best [list $spine_source $source_time $source_x $source_y]
    set best_distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
  }
  if {$best eq ""} {
    error [format "no core_clk tree net leads the drivers of %s (from %.1f ps) by %.1f ps, and the root arrives at %.1f ps" \
      $name $earliest $sram_lead $root_time]
  }
  [$gate findITerm CLK] connect [lindex $best 0]
  place_cell $gate [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]]
  puts [format "%s from %s: %.1f ps, drivers from %.1f ps, %.1f um away" \
    $name [[lindex $best 0] getName] [lindex $best 1] $earliest [expr {$best_distance / $dbu}]]
}

# sample buffer clock spine
# The sample macros are placed in pairs, in the 5:1 block along the north edge 70 to
# 340 um east of the root. A bare wire from the root to each of them broke the slew
# limit at their buffers, so they share one repeated spine from the root, along the
# axis of the outline's arrangement.
# The spine's repeaters and the gates on it are slvt. The clock tree of the 1 GHz
# layout reaches the macros' drivers 14 ps sooner at FF than that of release 1.2, and
# with lvt cells the farthest pair led them by only 38.2 ps (run 33).
set spine_buffer BUFx12f_ASAP7_75t_SL
set spine_gate_flavor ASAP7_75t_SL
set spine_index [dict get {x 1 y 2} $spine_axis]
set spine_groups {}
set last ""
foreach macro [lsort -integer -index $spine_index $spine_macros] {
  set position [lindex $macro $spine_index]
  if {$last eq "" || $position - $last > 20.0 * $dbu} {
    lappend spine_groups {}
  }
  lset spine_groups end [concat [lindex $spine_groups end] [list $macro]]
  set last $position
}
# The spine starts from the net ahead of the root buffer, which saves that buffer's delay
# (about 15 ps at FF) on every sample macro. The gates made the spine slower than the
# pair buffers they replace, and the east pair fell short of its lead after routing.
set group_pins {}
foreach group $spine_groups {
  set pins {}
  foreach macro $group {
    set gate [lindex $macro 3]
    [$gate findITerm CLK] connect $spine_source
    lappend pins [get_pins [$gate getName]/CLK]
  }
  lappend group_pins $pins
}

# The spine runs on M5 to M7 at five times the least width, a fifth of the resistance of
# the tree's wires, so a repeater is needed only every other pair. The first one is placed
# beside the root buffer, since the net ahead of it is the tree's and keeps its narrow wires. At
# each pair the spine feeds the two macros' gates, which stand together in the channel, so
# that the 25 fF pins load no stage of the spine. The two macros of a pair belong to
# opposite banks and are selected apart, so each keeps its own gate. The cells are kept
# from the repairs only once the spine is complete, since a cell under dont_touch takes no
# buffer ahead of it.
set spine_step 180.0
set spine_cells {}
set spine_nets {}
set group_points {}
foreach group $spine_groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach macro $group {
    set sum_x [expr {$sum_x + double([lindex $macro 1]) / $dbu}]
    set sum_y [expr {$sum_y + double([lindex $macro 2]) / $dbu - 1.5}]
  }
  set count [llength $group]
  lappend group_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc spine_repeater {loads xy} {
  global spine_buffer spine_cells spine_nets
  set cell [insert_buffer -load_pins $loads -buffer_cell $spine_buffer -location $xy \
    -buffer_name sram_spine -net_name sram_spine]
  lappend spine_cells $cell
  lappend spine_nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
}
set start_xy [list [expr {double($root_x) / $dbu + 2.0}] [expr {double($root_y) / $dbu}]]
spine_repeater [concat {*}$group_pins] $start_xy
set driver_xy $start_xy
for {set index 0} {$index < [llength $spine_groups]} {incr index} {
  lassign [lindex $group_points $index] group_x group_y
  foreach macro [lindex $spine_groups $index] {
    place_cell [lindex $macro 3] [list $group_x $group_y]
  }
  if {$index + 1 < [llength $spine_groups]} {
    lassign [lindex $group_points [expr {$index + 1}]] next_x next_y
    lassign $driver_xy driver_x driver_y
    if {abs($next_x - $driver_x) + abs($next_y - $driver_y) > $spine_step} {
      spine_repeater [concat {*}[lrange $group_pins [expr {$index + 1}] end]] [list $group_x $group_y]
      set driver_xy [list $group_x $group_y]
    }
  }
}
foreach cell $spine_cells {
  set_dont_touch $cell
}
keep_nets_on_layers $spine_layers $spine_nets
set widths {}
set spacings {}
foreach {layer width} $spine_widths {
  lappend widths $layer $width
  lappend spacings $layer $spine_spacing
}
create_ndr -name sram_spine -width $widths -spacing $spacings
foreach net $spine_nets {
  assign_ndr -ndr sram_spine -net [get_full_name $net]
}
estimate_parasitics -placement
puts "sample buffer clock spine: [llength $spine_nets] repeaters"

# sram clock gate sizes
# The wrapper's ICGx1 driving a 25 fF pin is about 40 ps slower at FF than the buffer
# it replaces, and the DC masters are faster but load the spine with a 6.8 fF clock pin,
# which delays every pair beyond. Each gate in turn takes the smallest master that keeps
# the least lead over all macros, and then its own macro's clock, within a picosecond of
# the best, at the fast corner on the spine as built.
set driver_times {}
foreach {inst gate} $sram_gates {
  lappend driver_times [get_pins [$inst getName]/clk] [earliest_driver $inst]
}
proc least_lead {} {
  global driver_times
  set least ""
  foreach {pin driver} $driver_times {
    set lead [expr {$driver - [arrival $pin fast core_clk]}]
    if {$least eq "" || $lead < $least} {
      set least $lead
    }
  }
  return $least
}

set sram_gate_masters {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set sram_gate_tolerance 1.0
set db [ord::get_db]
# The pair's gates share the spine, so a second pass settles each against the other's size.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach {inst gate} $sram_gates {
    set clock_pin [get_pins [$inst getName]/clk]
    set suffix [regsub {^ICGx\w+?_} [[$gate getMaster] getName] {}]
    if {[lsearch -exact -index 0 $spine_macros $inst] >= 0} {
      set suffix $spine_gate_flavor
    }
    set trials {}
    foreach size $sram_gate_masters {
      set master [$db findMaster ${size}_$suffix]
      $gate swapMaster $master
      estimate_parasitics -placement
      lappend trials [list $master [least_lead] [arrival $clock_pin fast core_clk] [$master getWidth]]
    }
    set best_lead [lindex [lsort -real -decreasing -index 1 $trials] 0 1]
    set kept {}
    foreach trial $trials {
      if {[lindex $trial 1] >= $best_lead - $sram_gate_tolerance} {
        lappend kept $trial
      }
    }
    set best_arrival [lindex [lsort -real -index 2 $kept] 0 2]
    foreach trial [lsort -integer -index 3 $kept] {
      if {[lindex $trial 2] <= $best_arrival + $sram_gate_tolerance} {
        $gate swapMaster [lindex $trial 0]
        break
      }
    }
  }
}
foreach {inst gate} $sram_gates {
  set_dont_touch [get_cells [$gate getName]]
}
estimate_parasitics -placement
detailed_placement

foreach {inst gate} $sram_gates {
  set name [$inst getName]
  puts [format "%s by %s (%s): %.1f ps at fast, %.1f at slow" $name [$gate getName] [[$gate getMaster] getName] \
    [arrival [get_pins $name/clk] fast core_clk] [arrival [get_pins $name/clk] slow core_clk]]
}

# cfg_clk against core_clk
# The two trees share no buffer, and cfg_clk's tree is short because it serves only the
# west end. A chain at its root brings its registers to the arrival of the core_clk
# registers on the crossing paths. The chain scales less than the trunk from slow to
# fast, so the offset is split between the corners.
set cfg_pins [all_registers -clock cfg_clk -clock_pins]
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set core_pins [get_full_name [$pin instance]] $pin
}
set crossing_pins {}
foreach pin [concat \
    [get_fanout -from [all_registers -clock cfg_clk -output_pins] -endpoints_only] \
    [get_fanin -to [all_registers -clock cfg_clk -data_pins] -startpoints_only]] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $core_pins $name]} {
    dict set crossing_pins $name [dict get $core_pins $name]
  }
}
set crossing_pins [dict values $crossing_pins]

proc clock_offset {core_pins cfg_pins} {
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[mean_arrival $core_pins $corner core_clk] - [mean_arrival $cfg_pins $corner cfg_clk]}]
  }
  return $offsets
}

set delay_cell BUFx4_ASAP7_75t_L
set cfg_port [$block findBTerm cfg_clk]
set port_box [$cfg_port getBBox]
set port_xy [list [expr {double([$port_box xMax]) / $dbu + 2.0}] [expr {double([$port_box yMin]) / $dbu}]]
set offsets [clock_offset $crossing_pins $cfg_pins]
set chain 0
while {[tcl::mathop::+ {*}$offsets] / 2.0 > 8.0 && $chain < 40} {
  set root [sta::db_net_to_sta [$cfg_port getNet]]
  set cell [insert_buffer -net $root -buffer_cell $delay_cell -location $port_xy \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay]
  set_dont_touch $cell
  incr chain
  estimate_parasitics -placement
  set offsets [clock_offset $crossing_pins $cfg_pins]
}
puts [format "cfg_clk chain of %d: core_clk leads by %.1f ps at slow and %.1f ps at fast at %d crossing registers" \
  $chain {*}$offsets [llength $crossing_pins]]


# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
repair_design

# setup at slow
repair_timing -setup -setup_margin 5
detailed_placement

# hold at fast
# The block keeps about 10 ps of hold at FF, because timing at the SoC's top can read
# hold inside a block a few picoseconds worse than the block alone.
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# reports
set reports $build_dir/cts
file mkdir $reports
estimate_parasitics -placement
check_constrained $reports/unconstrained.rpt

report_shares $reports/shares.rpt
report_corners $reports/timing.rpt
report_design_area
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

source scripts/clock_report.tcl

write_db $reports/$design.odb
write_def $reports/$design.def
