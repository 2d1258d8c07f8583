source flow/settings.tcl
set_layout_threads

set eco_dir $::env(ECO_DIR)/edit
file mkdir $eco_dir
read_db $build_dir/final/$design.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set used {}
set lowered {}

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

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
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

# a flip-flop's output, given a net of its own if the spare left it open
proc output_net {inst pin name} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    attach $inst $pin $net
  }
  touch $net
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

# A net of the synthesized netlist, taken by its name. Its driver must still be the gate
# that synthesis gave it, so that the function found in that netlist holds.
proc synthesized_net {name gate} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is missing"
  }
  if {[[driver $net] getName] ne $gate} {
    error "net $name is driven by [[driver $net] getName], not by $gate"
  }
  return $net
}

# centres of the placed logic, which the spares of each kind must reach
set logic_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
      || [regexp {^(spare_|revision_twin_)} [$inst getName]]} {
    continue
  }
  lappend logic_centres {*}[centre $inst]
}
set spare_reach [expr {30 * $dbu}]

# Every placed cell must keep an unused gate spare of each kind within 30 um, so that
# a later change finds one, and a spare that is the last of its kind within reach of
# some cell is passed over.
proc keeps_reach {spare kind} {
  lassign [centre $spare] sx sy
  set others {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp "^spare_\[^_\]+_${kind}_\\d+\$" $name] && $name ni $::used && $inst ne $spare} {
      lappend others {*}[centre $inst]
    }
  }
  foreach {x y} $::logic_centres {
    if {abs($x - $sx) + abs($y - $sy) > $::spare_reach} {
      continue
    }
    set reached 0
    foreach {ox oy} $others {
      if {abs($x - $ox) + abs($y - $oy) <= $::spare_reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# the unused spare of a kind nearest to a point, of a core_clk cluster unless named
proc take_spare {kind point {cluster {\d+}}} {
  lassign $point x y
  set candidates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${cluster}_${kind}_\\d+\$" $name] || $name in $::used} {
      continue
    }
    # a flip-flop's output carries its scan chain, which must stay below M6 to take a load
    set output [$inst findITerm QN]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [top_layer [$output getNet]] > 5} {
      continue
    }
    lassign [centre $inst] sx sy
    lappend candidates [list $inst [expr {abs($sx - $x) + abs($sy - $y)}]]
  }
  set best ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate inst distance
    if {$kind eq "flop" || [keeps_reach $inst $kind]} {
      set best $inst
      set best_distance $distance
      break
    }
    puts "[$inst getName] passed over, the last $kind spare within 30 um of some cell"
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

# a spare gate on its inputs, driving a new net
proc gate {kind point name inputs} {
  set inst [take_spare $kind $point]
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  set output [new_net $name]
  attach $inst Y $output
  return $output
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

# The router of the change keeps to M2 to M5, and a rerouted net loses its wiring
# above, so a net that the change joins is taken as a copy in its tree of buffers and
# inverters, wired no higher than M5, whose driver is nearest the new logic. Where the
# tree has no such copy of the same polarity, a spare inverter restores it from the
# nearest copy of the other.
proc tree_copy {root point polarity} {
  lassign $point x y
  set best ""
  set frontier [list $root 0]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net inverted]
    if {$inverted == $polarity && [top_layer $net] <= 5} {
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
  return $best
}

# A source of a signal wired no higher than M5: candidates are nets with their polarity
# against the signal (1 for inverted), tried in order. Where none has such a copy, the
# first is taken as it is, and its wiring above M5 is lost and rerouted below.
proc source {candidates point} {
  foreach {root polarity} $candidates {
    set copy [tree_copy $root $point $polarity]
    if {$copy ne ""} {
      return $copy
    }
  }
  foreach {root polarity} $candidates {
    set copy [tree_copy $root $point [expr {1 - $polarity}]]
    if {$copy ne ""} {
      puts "[$root getName] restored from [$copy getName]"
      return [gate inv $point eco_[string trim [$copy getName] _]_low [list A $copy]]
    }
  }
  lassign $candidates root polarity
  puts "[$root getName] is rerouted from above M5"
  lappend ::lowered [$root getName]
  if {$polarity} {
    return [gate inv $point eco_[string trim [$root getName] _]_low [list A $root]]
  }
  return $root
}

proc wired_low {root point} {
  return [source [list $root 0] $point]
}

# registers and nets of the flag, by their rtl names
foreach part {re im} {
  foreach bit {15 18 19} {
    set shifted($part,$bit) [register "u_beams.shifted_${part}\[$bit\]"]
  }
}
foreach bit {0 1 2 3} {
  set round_select($bit) [register "u_beams.round_select\[$bit\]"]
}
set enable [register u_host.enable]
set core_reset [register u_reset.core_reset]
set read_data [register {u_host.s_axil_rdata[7]}]

# Synthesis keeps no net for a part's clip, nor a register for the read select of
# STATUS. These nets of the synthesized netlist were found by their logic functions,
# and equivalence with the patched RTL proves the result: for each part the guard
# bit and the low 15 bits of the quotient all set, and the part's below flag, and on
# the host side start_read and the decode of the STATUS word in the read address.
set round_up(re) [synthesized_net _021249_ _067199_]
set round_up(im) [synthesized_net _047984_ _091999_]
set below(re) [synthesized_net _012677_ _058673_]
set below(im) [synthesized_net _012680_ _058676_]
set start_read [synthesized_net _022001_ _067905_]
set status_word [synthesized_net _022205_ _068111_]

# clip of each part, beside the rounding register
# clip = above | below | (quotient 0x7FFF & guard), where bit 15 of the quotient is 0
foreach part {re im} {
  set near [midpoint $shifted($part,15) $shifted($part,18) $shifted($part,19)]
  set kept [gate aoi21 $near eco_${part}_kept_n \
    [list A1 [wired_low $round_up($part) $near] A2 [wired_low [pin_net $shifted($part,15) QN] $near] \
      B [wired_low $below($part) $near]]]
  set clip($part) [gate nand2 $near eco_${part}_clip \
    [list A $kept B [wired_low [pin_net $shifted($part,19) QN] $near]]]
}

# a beam is being rounded, and one of its parts clips
# A select's own output can be wired above M5, and then the D input of the next select
# serves, which is the same select but for the core reset, which clears the flag anyway.
set select_near [midpoint $round_select(0) $round_select(1) $round_select(2) $round_select(3)]
foreach bit {0 1 2 3} {
  set candidates [list [pin_net $round_select($bit) QN] 0]
  if {$bit < 3} {
    lappend candidates [pin_net $round_select([expr {$bit + 1}]) D] 1
  }
  set idle($bit) [source $candidates $select_near]
}
set rounding_low [gate nand2 $select_near eco_rounding_low [list A $idle(0) B $idle(1)]]
set rounding_high [gate nand2 $select_near eco_rounding_high [list A $idle(2) B $idle(3)]]
set clip_near [midpoint $shifted(re,19) $shifted(im,19) $round_select(0) $round_select(3)]
set set_n [gate oai22 $clip_near eco_clip_set_n \
  [list A1 $rounding_low A2 $rounding_high B1 $clip(re) B2 $clip(im)]]
set set_gate [driver $set_n]

# The flag's registers stand beside host control, which reads the flag and holds
# ENABLE, so the one long wire carries the set west. A spare inverter drives it, and
# spare buffers repeat it about every 90 um: one buffer over 170 um gave 341 ps of slew
# at SS in metal revision 1 of release 1.2.
set flag [take_spare flop [midpoint $enable $core_reset $read_data]]
set seen [take_spare flop [centre $enable]]
set length [expr {double([distance $set_gate $flag]) / $dbu}]
set stages [expr {max(1, int(ceil($length / 90.0)))}]
puts [format "set wire %.1f um, %d stages" $length $stages]
lassign [centre $set_gate] x0 y0
lassign [centre $flag] x1 y1
set clip_set [gate inv [centre $set_gate] eco_clip_set_0 [list A $set_n]]
for {set stage 1} {$stage < $stages} {incr stage} {
  set point [list [expr {$x0 + ($x1 - $x0) * $stage / $stages}] [expr {$y0 + ($y1 - $y0) * $stage / $stages}]]
  set clip_set [gate buf $point eco_clip_set_$stage [list A $clip_set]]
}

# ENABLE as the core samples it
# Its register's output is wired above M5 on the derivative, with no copy below, so a
# cfg_clk spare flip-flop beside it loads the same next state and stands in for it.
set enable_copy [take_spare flop [centre $enable] {cfg\d+}]
attach $enable_copy D [wired_low [pin_net $enable D] [centre $enable]]
set enable_n [output_net $enable_copy QN eco_enable_copy_n]
set enable_true [gate inv [centre $enable_copy] eco_enable [list A $enable_n]]

# ENABLE into the spare flip-flop beside it: the path is a few microns long and would
# miss hold at FF, so three spare buffers delay it, as they did the same crossing in
# metal revision 1 of release 1.2.
set enable_late $enable_true
foreach stage {1 2 3} {
  set enable_late [gate buf [centre $seen] eco_enable_delay_$stage [list A $enable_late]]
}
attach $seen D $enable_late
set seen_n [output_net $seen QN eco_enable_seen_n]

# Falling ENABLE clears the flag, and a set wins. The cfg_clk copy stands a few microns
# from the flag on the 5:1 block, where this path kept 7.7 ps of hold at FF, so one
# more spare buffer delays ENABLE into it.
set flag_n [output_net $flag QN eco_clipped_n]
set enable_held [gate buf [midpoint $seen $flag] eco_enable_delay_4 [list A $enable_true]]
set falling [gate nor2 [midpoint $seen $flag] eco_enable_falling [list A $seen_n B $enable_held]]
set hold [gate nor2 [centre $flag] eco_clip_hold [list A $falling B $flag_n]]

# the core reset register's output is wired up to M7, so a copy in its tree serves
set reset_n [wired_low [pin_net $core_reset QN] [centre $flag]]
puts "inverted core reset taken from [$reset_n getName]"
set next_n [gate oai21 [centre $flag] eco_clip_next_n [list A1 $clip_set A2 $hold B $reset_n]]
set next [gate inv [centre $flag] eco_clip_next [list A $next_n]]
attach $flag D $next

# read side: bit 7 of the read data takes CLIPPED in a read of STATUS
set select_near [midpoint [driver $start_read] [driver $status_word]]
set select_n [gate nand2 $select_near eco_status_read_n \
  [list A [wired_low $start_read $select_near] B [wired_low $status_word $select_near]]]
# The new bit enters ahead of the buffer or inverter on the way into the read data's D
# nearest the register whose input is wired below M6, so that the nets behind that cell
# keep their wiring. Where the chain has none, it enters at the first.
set net [pin_net $read_data D]
set inverted 0
set chain {}
while {1} {
  set cell [driver $net]
  if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] || [llength [$net getITerms]] != 2} {
    break
  }
  set inverted [expr {$inverted ^ [string match INV* [[$cell getMaster] getName]]}]
  set net [pin_net $cell A]
  lappend chain $cell $inverted $net
  if {[top_layer $net] <= 5} {
    break
  }
}
if {[llength $chain] == 0} {
  error "[$read_data getName]/D is not driven through a buffer or an inverter"
}
if {[top_layer $net] > 5} {
  lassign $chain cell inverted net
  puts "[$net getName] is rerouted from above M5"
  lappend lowered [$net getName]
}
puts "read data bit 7 enters at [$cell getName], inverted $inverted"
set near [centre $cell]
if {$inverted} {
  # the cell's input holds the inverted bit: data = ~input | (flag & select)
  set data [gate oai21 $near eco_read_data_7 [list A1 $flag_n A2 $select_n B $net]]
  set data_in [gate inv $near eco_read_data_7_n [list A $data]]
} else {
  set term [gate nor2 [midpoint [driver $select_n] $flag] eco_status_clipped \
    [list A $flag_n B $select_n]]
  set data_n [gate nor2 $near eco_read_data_7_n [list A $net B $term]]
  set data_in [gate inv $near eco_read_data_7 [list A $data_n]]
}
attach $cell A $data_in

# The beam valid is held low from the core reset's entry register. The valid's output
# gate keeps its copy of the delayed core reset, and its other input takes the valid
# gated by the entry and delay registers too. Those stand at the west end, so their OR
# is made beside them and carried east by spare inverters. Taken from the carried
# reset's hold gate and repeated by spare buffers, it missed setup at the port by 136 ps
# at SS. The FIFO's pop reads the valid's port net, so it follows.
proc trace_to_register {net} {
  set inverted 0
  while {1} {
    set cell [driver $net]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list $cell $inverted]
    }
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    set net [pin_net $cell A]
  }
}

set port_buffer [driver [$block findNet m_axis_tvalid]]
if {![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
  error "m_axis_tvalid is driven by [[$port_buffer getMaster] getName], not by a port buffer"
}
set valid_gate [driver [pin_net $port_buffer A]]
set out_valid [register u_beams.out_valid]
set valid_pin ""
foreach iterm [$valid_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [trace_to_register [$iterm getNet]] origin inverted
  if {$origin eq $out_valid} {
    set valid_pin [[$iterm getMTerm] getName]
    # the register's QN is the inverted valid
    set valid_true $inverted
  }
}
if {$valid_pin eq ""} {
  error "no input of [$valid_gate getName] comes from the valid register"
}
puts "valid gate [$valid_gate getName] ([[$valid_gate getMaster] getName]) takes the valid at $valid_pin, true $valid_true"

# The OR of the entry and delay registers, inverted once a stage on its way. The spare
# NAND that makes it is weak, so the first inverter stands 15 um from it and the others
# about every 70 um after that.
set entry [register u_reset.core_entry]
set delay [register u_reset.core_delay]
set start [midpoint $entry $delay]
set length [expr {double([distance $entry $valid_gate] + [distance $delay $valid_gate]) / 2 / $dbu}]
set first [expr {min(15.0, $length / 8)}]
set inverters [expr {int(ceil(($length - $first) / 70.0))}]
# a valid taken true meets the OR itself, an inverted one its complement
if {($inverters % 2) != (1 - $valid_true)} {
  incr inverters
}
puts [format "entry wire %.1f um, %d inverters" $length $inverters]
# the registers' own outputs, not the hold buffers' delayed copies, where wired low enough
proc register_output {register point} {
  set net [pin_net $register QN]
  if {[top_layer $net] <= 5} {
    return $net
  }
  return [wired_low $net $point]
}
set entering [gate nand2 $start eco_entering_0 \
  [list A [register_output $entry $start] B [register_output $delay $start]]]
lassign $start x0 y0
lassign [centre $valid_gate] x1 y1
for {set stage 1} {$stage <= $inverters} {incr stage} {
  set along [expr {($first + ($length - $first) * ($stage - 1) / $inverters) / $length}]
  set point [list [expr {int($x0 + ($x1 - $x0) * $along)}] [expr {int($y0 + ($y1 - $y0) * $along)}]]
  set entering [gate inv $point eco_entering_$stage [list A $entering]]
}
set near [centre $valid_gate]
if {$valid_true} {
  # valid & ~entering
  set offered [gate nor2 $near eco_valid_offered \
    [list A [wired_low [pin_net $out_valid QN] $near] B $entering]]
} else {
  # ~valid | entering, from the valid and the inverted OR
  set valid_source [source [list [pin_net $out_valid QN] 1] $near]
  set offered [gate nand2 $near eco_valid_offered_n [list A $valid_source B $entering]]
}
attach $valid_gate $valid_pin $offered

# The start is latched, and the settings taken, three edges after the start, at a start
# count of 2 where it was 4. The decode keeps its gate and its output net, whose loads
# are the settings' clock gate, the running bank, the drop and the latch, and takes
# ~start_count[0] and a new start_count[1] & ~start_count[2] in place of
# ~start_count[1] & ~start_count[0] and start_count[2].
set decode [driver [synthesized_net _023600_ _069477_]]
set running [synthesized_net _015336_ _061289_]
if {[pin_net $decode A] ne $running} {
  error "the decode's first input is not busy and not latched"
}
set count_0_n [pin_net [register {u_core.u_sequencer.start_count[0]}] QN]
set count_1_n [pin_net [register {u_core.u_sequencer.start_count[1]}] QN]
set count_2 [synthesized_net _015324_ _061277_]
set near [centre $decode]
set count_two [gate nor2 $near eco_start_count_two \
  [list A [wired_low $count_1_n $near] B [wired_low $count_2 $near]]]
attach $decode B [wired_low $count_0_n $near]
attach $decode C $count_two

# The refusal of steering writes is judged by the bank that the segment has taken, and
# until the start is latched by the active bank, which never equals the inactive one. The
# gate that compares the running and active banks keeps its output net and its busy inputs,
# whose net is wired above M5 on the 5:1 block, and takes the running bank and its
# complement each ANDed with latched.
set refusal [driver [synthesized_net _034389_ _079633_]]
set busy [synthesized_net _015325_ _061278_]
set running [synthesized_net _014148_ _060148_]
set running_n [pin_net [register u_core.u_sequencer.running_bank] QN]
foreach {pin net} [list A1 $busy B1 $busy A2 $running B2 $running_n] {
  if {[pin_net $refusal $pin] ne $net} {
    error "the refusal's $pin is not on [$net getName]"
  }
}
set near [centre $refusal]
set latched_n [wired_low [pin_net [register u_core.u_sequencer.latched] QN] $near]
set taken [gate nor2 $near eco_running_bank_taken \
  [list A $latched_n B [wired_low $running_n $near]]]
set taken_n [gate nor2 $near eco_running_bank_taken_n \
  [list A $latched_n B [wired_low $running $near]]]
attach $refusal A2 $taken
attach $refusal B2 $taken_n

# the spares that now carry logic stay out of later repairs
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}

# metal revision 3: bits 0 and 1 move from their low ties to the high twins beside them
foreach bit {0 1} {
  set revision_net [$block findNet "u_host.metal_revision\\\[$bit\\\]"]
  set low_tie [$block findInst "u_host.g_revision_bit\\\[$bit\\\].u_revision_tie.g_low.u_tie"]
  set high_tie [$block findInst revision_twin_$bit]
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
}

# The touched nets lose their wiring, and the router sees only them. It routes on M2
# to M5, so a touched net of the base must have no wiring above M5.
foreach name $touched {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    error "touched net $name is special or a [$net getSigType] net"
  }
  if {[top_layer $net] > 5 && $name ni $lowered} {
    error "touched net $name is wired above M5"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set stream [open $eco_dir/touched_nets.txt w]
puts $stream [join [lsort $touched] \n]
close $stream
set stream [open $eco_dir/used_spares.txt w]
puts $stream [join [lsort $used] \n]
close $stream
puts "[llength $used] spares used, [llength $touched] nets touched, [llength $lowered] of them rerouted from above M5: $lowered"

write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
