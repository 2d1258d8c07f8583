source flow/settings.tcl

set layout $build_dir/place/$design.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout $::env(LAYOUT_DEF)
}
set cell_report [file dirname $layout]/cells.rpt
if {[info exists ::env(CELL_REPORT)]} {
  set cell_report $::env(CELL_REPORT)
}

# plan of the specification, corrected to the built size at rtl freeze
set planned_cells 59338
set allowance 0.10

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $layout

# standard cells without taps and fill
# Spare cells and the revision twins are no part of the planned logic, so they are
# counted apart.
set placed 0
set unplaced {}
set skipped {}
set apart {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    dict incr skipped $type
    continue
  }
  if {[regexp {^spare_[^_]+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    dict incr apart "spare $kind"
  } elseif {[string match revision_twin_* [$inst getName]]} {
    dict incr apart "revision twin"
  }
  if {[regexp {^(spare|revision_twin)_} [$inst getName]]} {
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    continue
  }
  if {[$inst isPlaced]} {
    incr placed
  } else {
    lappend unplaced [$inst getName]
  }
}
set failed 0
puts "left out: [join [lmap {type count} $skipped {format "%s %d" $type $count}] {, }]"
set apart_count [tcl::mathop::+ 0 {*}[dict values $apart]]
puts "counted apart: $apart_count [join [lmap {kind count} [lsort -stride 2 -index 0 $apart] {format "%s %d" $kind $count}] {, }]"

# the layout's own count
# The cell usage report gives a total with taps and macros in it, so those rows
# are taken off before the two counts are compared. It does not tell spares from
# other cells, so the number counted apart in the layout is taken off as well.
if {[catch {open $cell_report} stream]} {
  puts "FAIL no cell report at $cell_report"
  exit 1
}
set reported ""
set left_out 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(Macro|Tap cell|Fill cell|Endcap cell)\s+(\d+)} $line -> row count]} {
    incr left_out $count
  } elseif {[regexp {^\s*Total\s+(\d+)} $line -> total]} {
    set reported [expr {$total - $left_out - $apart_count}]
  }
}
close $stream
if {$reported eq ""} {
  puts "FAIL no total in $cell_report"
  exit 1
}
if {$reported != $placed} {
  puts "FAIL $placed placed cells in the layout against $reported in $cell_report"
  set failed 1
} else {
  puts "the cell report $cell_report gives the same $reported"
}

if {[llength $unplaced] > 0} {
  puts "FAIL [llength $unplaced] cells are not placed, such as [lindex $unplaced 0]"
  set failed 1
}

set limit [expr {round($planned_cells * (1 + $allowance))}]
set growth [expr {100.0 * ($placed - $planned_cells) / $planned_cells}]
set verdict [expr {$placed > $limit ? "FAIL" : "PASS"}]
puts [format "%s placed cells %d against %d planned (%+.1f%%), limit %d" $verdict $placed $planned_cells \
  $growth $limit]
if {$verdict eq "FAIL" || $failed} {
  exit 1
}
