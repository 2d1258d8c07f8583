source flow/settings.tcl
source flow/corners.tcl

# setup at SS unless PATHS_CHECK is hold, which is read at FF
set check setup
if {[info exists ::env(PATHS_CHECK)]} {
  set check $::env(PATHS_CHECK)
}
set corner [dict get {setup slow hold fast} $check]
set path_delay [dict get {setup max hold min} $check]

# design
# Inside a layout stage the design is loaded and timed already. Alone, the script reads
# PATHS_DEF with PATHS_SPEF, or with wires estimated from placement where no SPEF is given.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_corners
  read_def $::env(PATHS_DEF)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if {[info exists ::env(PATHS_SPEF)]} {
    read_spef -corner $corner $::env(PATHS_SPEF)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# every endpoint below the margin, worst path each
set margin 0.0
if {[info exists ::env(PATHS_MARGIN)]} {
  set margin $::env(PATHS_MARGIN)
}
set out [open $::env(PATHS_OUT) w]
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock"
set ends [find_timing_paths -path_delay $path_delay -scene $corner -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start_clock [get_property [get_property $end startpoint_clock] name]
  set end_clock [get_property [get_property $end endpoint_clock] name]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $end slack] \
    [get_full_name $start_pin] [get_full_name $end_pin] $start_clock $end_clock]
}
close $out
puts "[llength $ends] $check endpoints below $margin ps written to $::env(PATHS_OUT)"
