source flow/settings.tcl
set_layout_threads

set eco_dir $::env(ECO_DIR)/edit
file mkdir $eco_dir
read_db $build_dir/final/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set used {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc midpoint {args} {
  set x 0
  set y 0
  foreach inst $args {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

# a register by its rtl name, as synthesis named its flip-flop (brackets escaped)
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$_" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

# the unused core_clk spare of a kind nearest to a point
proc take_spare {kind point} {
  lassign $point x y
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" $name] || $name in $::used} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no unused $kind spare"
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  puts [format "%-8s %-22s %-22s %6.1f um from its logic" $kind [$best getName] \
    [[$best getMaster] getName] [expr {double($best_distance) / $::dbu}]]
  return $best
}

proc touch {net} {
  if {[lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

# Moves a pin to a net. Both nets, the old and the new, lose their wiring.
# A spare's tie net is kept from the repairs, and stays so once it has lost the pin.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# highest routing layer of a net's wiring
proc top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# the net of the same polarity as a register output in its tree of buffers and
# inverters, wired no higher than M5, whose driver is nearest a point
proc reset_copy {root point} {
  lassign $point x y
  set best ""
  set frontier [list $root 0]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net inverted]
    if {!$inverted && [top_layer $net] <= 5} {
      lassign [centre [driver $net]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend frontier [$output getNet] [expr {$inverted ^ [string match INV* [$master getName]]}]
      }
    }
  }
  if {$best eq ""} {
    error "no copy of [$root getName] is wired below M6"
  }
  return $best
}

# registers of the stall flag, by their rtl names
set bank0 [register {u_ingest.bank_full[0]}]
set bank1 [register {u_ingest.bank_full[1]}]
set fill [register u_ingest.fill_bank]
set enable [register u_host.enable]
set core_reset [register u_reset.core_reset]
set read_data [register {u_host.s_axil_rdata[6]}]
set tvalid_buffer [[lindex [[[$block findBTerm s_axis_tvalid] getNet] getITerms] 0] getInst]
set tvalid [pin_net $tvalid_buffer Y]

# Synthesis left no register for the read select of STATUS, so two of the base's
# nets are taken by name: start_read of host control (phase IDLE, a read held and
# no write) and the decode of the STATUS word in the read address. Both were found
# by their logic functions in the base netlist, and equivalence proves the result.
set start_read [$block findNet _015191_]
set status_word [$block findNet _028243_]
if {$start_read eq "NULL" || $status_word eq "NULL"} {
  error "the base's read select nets are missing"
}

# set side, beside the ingest
# full = bank_full[fill_bank], from the inverted outputs of the three registers
set inv_fill [take_spare inv [centre $fill]]
attach $inv_fill A [pin_net $fill QN]
set fill_true [new_net eco_fill_bank]
attach $inv_fill Y $fill_true

set aoi_full [take_spare aoi22 [midpoint $fill $bank0 $bank1]]
attach $aoi_full A1 $fill_true
attach $aoi_full A2 [pin_net $bank1 QN]
attach $aoi_full B1 [pin_net $fill QN]
attach $aoi_full B2 [pin_net $bank0 QN]
set full [new_net eco_fill_bank_full]
attach $aoi_full Y $full

set nand_offer [take_spare nand2 [midpoint $aoi_full $tvalid_buffer]]
attach $nand_offer A $tvalid
attach $nand_offer B $full
set offer_near [new_net eco_offer_blocked_n]
attach $nand_offer Y $offer_near

# The flag's register stands beside host control, which reads it and holds ENABLE
# and the core reset, so the one long wire carries the blocked offer west. A spare
# buffer drives it, and a second one halfway repeats it: driven from one end, its
# slew at SS reached 341 ps against the library's 320.
set flag [take_spare flop [midpoint $enable $core_reset $read_data]]
set buffer_offer [take_spare buf [centre $nand_offer]]
attach $buffer_offer A $offer_near
set offer_middle [new_net eco_offer_blocked_n_east]
attach $buffer_offer Y $offer_middle
set repeater [take_spare buf [midpoint $buffer_offer $flag]]
attach $repeater A $offer_middle
set offer [new_net eco_offer_blocked_n_west]
attach $repeater Y $offer

# flag register, on core_clk, kept on its chain and its tree
set stall_n [pin_net $flag QN]

set nand_hold [take_spare nand2 [centre $flag]]
attach $nand_hold A $offer
attach $nand_hold B $stall_n
set held [new_net eco_stall_held]
attach $nand_hold Y $held

# The core reset register's own output is wired up to M7 on its way west, and a
# rerouted net loses that wiring, so the flag takes the nearest copy of the inverted
# reset in its buffer tree that is wired below M6.
set reset_n [reset_copy [pin_net $core_reset QN] [centre $flag]]
puts "inverted core reset taken from [$reset_n getName]"
set nand_reset [take_spare nand2 [midpoint $flag [driver $reset_n]]]
attach $nand_reset A $reset_n
attach $nand_reset B $held
set clear_n [new_net eco_stall_clear_n]
attach $nand_reset Y $clear_n

# ENABLE comes from a cfg_clk register a few microns away, and its path into the
# flag missed hold at FF by 8.7 ps with the gate alone and kept only 6.7 ps on
# sign-off's extraction with two buffers, so three spare buffers delay it.
set nor_next [take_spare nor2 [midpoint $flag $enable]]
attach $nor_next A $clear_n
set enable_n [pin_net $enable QN]
foreach stage {1 2 3} {
  set delay [take_spare buf [centre $nor_next]]
  attach $delay A $enable_n
  set enable_n [new_net eco_enable_n_delay_$stage]
  attach $delay Y $enable_n
}
attach $nor_next B $enable_n
set next [new_net eco_stall_next]
attach $nor_next Y $next
attach $flag D $next

# read side: bit 6 of the read data takes STALL in a read of STATUS
set start_read_driver [driver $start_read]
set status_driver [driver $status_word]
set nand_select [take_spare nand2 [midpoint $start_read_driver $status_driver]]
attach $nand_select A $start_read
attach $nand_select B $status_word
set select_n [new_net eco_status_read_n]
attach $nand_select Y $select_n

set nor_term [take_spare nor2 [midpoint $nand_select $flag]]
attach $nor_term A $stall_n
attach $nor_term B $select_n
set term [new_net eco_status_stall]
attach $nor_term Y $term

set data_old [pin_net $read_data D]
set nor_merge [take_spare nor2 [centre $read_data]]
attach $nor_merge A $data_old
attach $nor_merge B $term
set merge_n [new_net eco_read_data_6_n]
attach $nor_merge Y $merge_n

set inv_merge [take_spare inv [centre $read_data]]
attach $inv_merge A $merge_n
set data_new [new_net eco_read_data_6]
attach $inv_merge Y $data_new
attach $read_data D $data_new

# the spares that now carry logic stay out of later repairs
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}

# metal revision 1: bit 0 moves from its low tie to the high twin beside it
set revision_net [$block findNet {u_host.metal_revision\[0\]}]
set low_tie [$block findInst {u_host.g_revision_bit\[0\].u_revision_tie.g_low.u_tie}]
set high_tie [$block findInst revision_twin_0]
$revision_net setDoNotTouch 0
$low_tie setDoNotTouch 0
$high_tie setDoNotTouch 0
[$low_tie findITerm L] disconnect
[$high_tie findITerm H] connect $revision_net
touch $revision_net
foreach inst [list $low_tie $high_tie] {
  $inst setDoNotTouch 1
}
$revision_net setDoNotTouch 1

# the touched nets lose their wiring, and the router sees only them
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    error "touched net $name is special or a [$net getSigType] net"
  }
}

set stream [open $eco_dir/touched_nets.txt w]
puts $stream [join [lsort $touched] \n]
close $stream
set stream [open $eco_dir/used_spares.txt w]
puts $stream [join [lsort $used] \n]
close $stream
puts "[llength $used] spares used, [llength $touched] nets touched"

write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
