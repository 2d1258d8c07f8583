source flow/settings.tcl
set_layout_threads

# A scratch session routes the nets that the change touched and nothing else. The
# router moves wires of other nets and clock trunks even when they are fixed or
# dont_touch, so every other routed net is made special here, with its own shapes as
# special wires, and the routed nets are spliced into the change's DEF afterwards.
set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $eco_dir/edit/$design.def

set block [ord::get_db_block]
set stream [open $eco_dir/edit/touched_nets.txt]
set touched [split [string trim [read $stream]] \n]
close $stream
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "touched net $name is missing or still routed"
  }
}

# held nets
# Segments and vias come from the wire's paths, and the patches that fill a short
# segment to the least area from its opcodes, which the paths leave out.
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x1 y1 x2 y2
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, $boxes shapes"

# route
# The change's wires stay on M2 to M5, so that the M6 and M7 masks and the vias
# between them are those of the base.
set eco_top_layer M5
set_routing_layers -signal $min_routing_layer-$eco_top_layer
global_route -verbose
detailed_route -output_drc $eco_dir/route/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $eco_top_layer -verbose 1
write_def $eco_dir/route/$design.def
