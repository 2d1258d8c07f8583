source flow/settings.tcl

set layout $build_dir/final/$design.def
set picture doc/layout.png
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
}
if {[info exists ::env(LAYOUT_PNG)]} {
  set picture $::env(LAYOUT_PNG)
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $layout

# The picture is drawn here as a map of cell density in 2 um bins at half a micron a
# pixel, because a rendering of every cell at that scale is too fine to read and
# too large to keep in the repository.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pixel [expr {round(0.5 * $dbu)}]
set bin 4
set die [$block getDieArea]
set width [expr {([$die dx] + $pixel - 1) / $pixel}]
set height [expr {([$die dy] + $pixel - 1) / $pixel}]

# cell area per pixel
array set covered {}
array set macro {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $pixel}]
  set x1 [expr {([$box xMax] - 1) / $pixel}]
  set y0 [expr {[$box yMin] / $pixel}]
  set y1 [expr {([$box yMax] - 1) / $pixel}]
  if {[$master isBlock]} {
    for {set y $y0} {$y <= $y1} {incr y} {
      for {set x $x0} {$x <= $x1} {incr x} {
        set macro($x,$y) 1
      }
    }
    continue
  }
  set key [expr {$x0 / $bin}],[expr {$y0 / $bin}]
  set share [expr {double([$box getDX]) * [$box getDY] / ($bin * $bin * $pixel * $pixel)}]
  set covered($key) [expr {[info exists covered($key)] ? $covered($key) + $share : $share}]
}

# ports, drawn three pixels deep from their edge
array set port {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min([$box xMin] / $pixel, $width - 1)}]
  set y [expr {min([$box yMin] / $pixel, $height - 1)}]
  for {set depth 0} {$depth < 3} {incr depth} {
    if {$x == 0} {
      set port($depth,$y) 1
    } elseif {$y == 0} {
      set port($x,$depth) 1
    } else {
      set port($x,[expr {$height - 1 - $depth}]) 1
    }
  }
}

# sram clock spine and its pair drivers, from their routed wires
array set spine {}
set spine_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set on_spine [expr {$rule ne "NULL" && [$rule getName] eq "sram_spine"}]
  if {!$on_spine && ![string match sram_clock* [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL spine net [$net getName] has no routed wire"
    exit 1
  }
  incr spine_nets
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        continue
      }
      for {set y [expr {[$box yMin] / $pixel}]} {$y <= [$box yMax] / $pixel} {incr y} {
        for {set x [expr {[$box xMin] / $pixel}]} {$x <= [$box xMax] / $pixel} {incr x} {
          set spine($x,$y) 1
        }
      }
    }
  }
}
if {$spine_nets == 0} {
  puts "FAIL no sram clock spine in $layout"
  exit 1
}

# rows of RGB pixels, north first, each with a filter byte of 0
set core [$block getCoreArea]
set rows {}
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  set row [binary format c 0]
  for {set x 0} {$x < $width} {incr x} {
    set inside [expr {$x * $pixel >= [$core xMin] && $x * $pixel < [$core xMax] && $y * $pixel >= [$core yMin] && $y * $pixel < [$core yMax]}]
    if {[info exists port($x,$y)]} {
      set color {255 214 0}
    } elseif {[info exists spine($x,$y)]} {
      set color {0 200 255}
    } elseif {[info exists macro($x,$y)]} {
      set color {110 160 70}
    } elseif {[info exists covered([expr {$x / $bin}],[expr {$y / $bin}])]} {
      set level [expr {40 + round(200 * min(1.0, $covered([expr {$x / $bin}],[expr {$y / $bin}])))}]
      set color [list $level $level $level]
    } elseif {$inside} {
      set color {40 40 40}
    } else {
      set color {15 15 15}
    }
    append row [binary format ccc {*}$color]
  }
  append rows $row
}

# png
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set png [binary format H* 89504e470d0a1a0a]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $rows 9]]
append png [chunk IEND ""]
set stream [open $picture wb]
puts -nonewline $stream $png
close $stream
puts "picture: $picture, $width x $height pixels, $spine_nets spine nets"
