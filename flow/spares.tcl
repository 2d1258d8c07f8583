set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# weighted k-means
# Points are {x y weight}. The first centres are the centroids of boxes of equal
# weight, columns across x and rows within each column, so that a run repeats exactly.
proc split_by_weight {points index parts} {
  set total 0.0
  foreach point $points {
    set total [expr {$total + [lindex $point 2]}]
  }
  set groups {}
  set group {}
  set sum 0.0
  foreach point [lsort -real -index $index $points] {
    lappend group $point
    set sum [expr {$sum + [lindex $point 2]}]
    if {$sum >= $total * ([llength $groups] + 1) / $parts - 1e-9 && [llength $groups] < $parts - 1} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

proc weighted_kmeans {points columns rows} {
  set centres {}
  foreach column [split_by_weight $points 0 $columns] {
    foreach box [split_by_weight $column 1 $rows] {
      set sum_x 0.0
      set sum_y 0.0
      set sum_weight 0.0
      foreach point $box {
        lassign $point x y weight
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
        set sum_weight [expr {$sum_weight + $weight}]
      }
      lappend centres [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
    }
  }

  for {set pass 0} {$pass < 50} {incr pass} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
    foreach point $points {
      lassign $point x y weight
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y sum_weight
      lset sums $best [list [expr {$sum_x + $x * $weight}] [expr {$sum_y + $y * $weight}] [expr {$sum_weight + $weight}]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y sum_weight
      if {$sum_weight == 0} {
        lappend next $centre
        continue
      }
      set new [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
      set moved [expr {max($moved, abs([lindex $new 0] - [lindex $centre 0]) + abs([lindex $new 1] - [lindex $centre 1]))}]
      lappend next $new
    }
    set centres $next
    if {$moved < 0.01} {
      break
    }
  }
  return $centres
}

# A centre inside a macro or its halo moves to the nearest point outside, and every
# centre keeps clear of the core's edge, so that a whole cluster fits.
set cluster_reach 2.0
proc clear_of_macros {centre} {
  global block core dbu macro_halo cluster_reach
  set low_x [expr {double([$core xMin]) / $dbu + $cluster_reach}]
  set high_x [expr {double([$core xMax]) / $dbu - $cluster_reach}]
  set low_y [expr {double([$core yMin]) / $dbu + $cluster_reach}]
  set high_y [expr {double([$core yMax]) / $dbu - $cluster_reach}]
  lassign $centre x y
  set x [expr {max($low_x, min($high_x, $x))}]
  set y [expr {max($low_y, min($high_y, $y))}]
  set margin [expr {$macro_halo + $cluster_reach}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu - $margin}]
    set right [expr {double([$box xMax]) / $dbu + $margin}]
    set bottom [expr {double([$box yMin]) / $dbu - $margin}]
    set top [expr {double([$box yMax]) / $dbu + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set exits {}
    if {$left >= $low_x} {
      lappend exits [list [expr {$x - $left}] $left $y]
    }
    if {$right <= $high_x} {
      lappend exits [list [expr {$right - $x}] $right $y]
    }
    if {$bottom >= $low_y} {
      lappend exits [list [expr {$y - $bottom}] $x $bottom]
    }
    if {$top <= $high_y} {
      lappend exits [list [expr {$top - $y}] $x $top]
    }
    lassign [lindex [lsort -real -index 0 $exits] 0] move x y
  }
  return [list $x $y]
}

# logic density
# Placed standard cells are counted in 2 um bins, each cell once, so the clusters
# follow the number of gates that a fix may touch rather than their area.
set bin 2.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
  set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
  dict incr counts "$column $row"
}
set points {}
dict for {key count} $counts {
  lassign $key column row
  lappend points [list [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $count]
}

# cluster contents
# Each cluster carries what a small fix needs in one place. Every gate input and
# the flip-flops' D are tied low, and a tie drives at most 12 pins of its cluster.
# A fix draws on the four clusters nearest its logic. The outline's settings give the
# columns and rows of clusters, about 15 um apart over the standard-cell area.
set spare_tie_loads 12
set spare_mix {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2  XOR2x2_ASAP7_75t_L  1
  xnor2 XNOR2x2_ASAP7_75t_L 1
  flop  SDFHx1_ASAP7_75t_L  2
}
set spare_tie TIELOx1_ASAP7_75t_L

# cfg_clk flops
# The host control's registers are on cfg_clk, and a fix there needs spare flops of
# that clock, since metal alone cannot move a flop between trees. They get clusters
# of flops of their own, placed by a k-means of the cfg_clk flops.
set cfg_spare_mix {flop SDFHx1_ASAP7_75t_L 2}
set cfg_points {}
foreach cell [all_registers -clock cfg_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cfg_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 1]
}
if {[llength $cfg_points] == 0} {
  error "no cfg_clk flip-flops found for the spare flops"
}

# coverage
# The k-means follows the logic but not its farthest cells, and hold and clock buffers
# are placed later beside them. A scan input's hold buffers stood 30.5 um from the
# nearest spare beside the first sample pair (run 34). So each bin of logic that lies
# farther than spare_cover along the axes from every centre pulls its nearest centre
# towards it, the worst bin first. Global placement still lets cells overlap the macros,
# and the legalizer moves them out, so a bin there counts at the macro's nearest edge.
set spare_cover 25.0
set logic_bins [lmap point $points {clear_of_macros $point}]

# The tree builder puts the root buffer of each clock beside its pin after the spares
# are placed, so the clock pins count as logic too. In the 2:1 derivative the root of
# core_clk stood 30.4 um from the nearest gate spares at the south-west corner.
foreach clock {core_clk cfg_clk} {
  set box [[$block findBTerm $clock] getBBox]
  lappend logic_bins [clear_of_macros [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# A bin too far from every centre pulls the nearest centre that comes closer to it.
# Where a macro stands between them, that rule can move one centre back and forth
# between two bins, as the stores of the 2:1 derivative made it do. The clusters then
# start again from the k-means, and a bin pulls the nearest centre that reaches it,
# the others being pushed back by the macros. The 5:1 block keeps the first rule,
# which its released layout was built with.
proc cover_bins {centres bins cover rule} {
  for {set pass 0} {$pass < 500} {incr pass} {
    set worst ""
    foreach point $bins {
      lassign $point x y
      set best ""
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$worst eq "" || $best > [lindex $worst 0]} {
        set worst [list $best $x $y]
      }
    }
    lassign $worst distance x y
    if {$distance <= $cover} {
      return $centres
    }
    set order {}
    set index 0
    foreach centre $centres {
      lappend order [list $index [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
      incr index
    }
    set closer ""
    foreach candidate [lsort -real -index 1 $order] {
      lassign $candidate index away
      lassign [lindex $centres $index] centre_x centre_y
      set step [expr {($away - $cover + 0.5) / $away}]
      set new [clear_of_macros [list [expr {$centre_x + ($x - $centre_x) * $step}] [expr {$centre_y + ($y - $centre_y) * $step}]]]
      set reach [expr {abs($x - [lindex $new 0]) + abs($y - [lindex $new 1])}]
      if {$rule eq "reaching" && $reach <= $cover} {
        set closer [list $index $new]
        break
      }
      if {$closer eq "" && $reach < $distance - 0.1} {
        set closer [list $index $new]
        if {$rule eq "closer"} {
          break
        }
      }
    }
    if {$closer eq ""} {
      break
    }
    lassign $closer index new
    lset centres $index $new
    puts [format "spare cover: bin %.1f %.1f at %.1f um moves centre %d to %.1f %.1f" $x $y $distance $index {*}$new]
  }
  puts [format "spare cover: the %s rule leaves a bin of logic %.1f um from every centre" $rule $distance]
  return ""
}

proc cover_all {centres bins cover} {
  foreach rule {closer reaching} {
    set covered [cover_bins $centres $bins $cover $rule]
    if {$covered ne ""} {
      return $covered
    }
  }
  error "the spare clusters leave a bin of logic farther than $cover um from every centre"
}

# clusters
set clusters {}
set index 0
set centres [lmap centre [weighted_kmeans $points $spare_columns $spare_rows] {clear_of_macros $centre}]
foreach centre [cover_all $centres $logic_bins $spare_cover] {
  lappend clusters $index core_clk $spare_mix [clear_of_macros $centre]
  incr index
}
# The cfg_clk clusters cover the cfg_clk flops in the same way. In the 2:1 derivative
# a host control flop stood 41.3 um from the nearest spare flop of its clock.
set index 0
set cfg_centres [lmap centre [weighted_kmeans $cfg_points $cfg_spare_columns $cfg_spare_rows] {clear_of_macros $centre}]
set cfg_bins [lmap point $cfg_points {clear_of_macros $point}]
foreach centre [cover_all $cfg_centres $cfg_bins $spare_cover] {
  lappend clusters cfg$index cfg_clk $cfg_spare_mix [clear_of_macros $centre]
  incr index
}

# spare cells
# Cells of a cluster are laid in rows about 3 um wide from the centre up, and the
# detailed placement legalizes them with everything else.
set scan_enable [[$block findBTerm scan_en] getNet]
set row_width 3.0
set spare_count 0
set spare_area 0.0
foreach {cluster clock mix centre} $clusters {
  set clock_net [[$block findBTerm $clock] getNet]
  set cells {}
  set tied {}
  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$n]
      lappend cells $inst
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        lappend tied [$inst findITerm D]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tied $iterm
        }
      }
    }
  }

  set tie_master [$db findMaster $spare_tie]
  for {set n 0} {$n * $spare_tie_loads < [llength $tied]} {incr n} {
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$n]
    set net [odb::dbNet_create $block spare_${cluster}_low_$n]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $tied [expr {$n * $spare_tie_loads}] [expr {($n + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
  }

  lassign $centre x y
  set start [expr {$x - $row_width / 2}]
  set x $start
  set y [expr {$row_height * floor($y / $row_height)}]
  foreach inst $cells {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$x + $width > $start + $row_width} {
      set x $start
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
    incr spare_count
    set spare_area [expr {$spare_area + $width * $row_height}]
  }
}

# Spare gates, ties and tie nets are kept from the repairs, which would otherwise
# resize or remove them. The flip-flops are kept only once the clock tree is built,
# because the tree builder stops at a sink under dont_touch.
set_dont_touch [get_cells -filter "ref_name !~ SDF*" spare_*]
set_dont_touch [get_nets spare_*_low_*]
puts [format "spare cells: %d in %d clusters, %.1f um2" $spare_count [expr {[llength $clusters] / 4}] $spare_area]

# revision twins
# Each metal revision bit is read from a tie cell of its own. The opposite tie stands
# beside it with its output open, so that a later revision moves only the net.
set twins 0
foreach inst [$block getInsts] {
  if {![regexp {^u_host\.g_revision_bit\\?\[(\d+)\\?\]\.u_revision_tie\.g_(low|high)\.u_tie$} [$inst getName] -> bit level]} {
    continue
  }
  set opposite [dict get {low TIEHIx1_ASAP7_75t_L high TIELOx1_ASAP7_75t_L} $level]
  set expected [dict get {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L} $level]
  if {[[$inst getMaster] getName] ne $expected} {
    error "[$inst getName] is a [[$inst getMaster] getName]"
  }
  set net [[$inst findITerm [dict get {low L high H} $level]] getNet]
  set twin [odb::dbInst_create $block [$db findMaster $opposite] revision_twin_$bit]
  lassign [$inst getLocation] x y
  $twin setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $twin setPlacementStatus PLACED
  set_dont_touch [sta::db_inst_to_sta $inst]
  set_dont_touch [sta::db_inst_to_sta $twin]
  set_dont_touch [sta::db_net_to_sta $net]
  incr twins
}
if {$twins != 8} {
  error "$twins live revision ties found, 8 expected"
}
puts "revision twins: $twins"
