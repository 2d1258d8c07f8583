# Late and early clock arrival at each reference register that sign-off's constraints name for
# the port budgets, at one corner, on sign-off's own database, parasitics and resolved SDC.
# Run by scripts/reference_arrival.py, which writes the session file and reads the result.
source $::env(REFERENCE_SESSION)

foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $parasitics
read_sdc $constraints

# the arrivals exist once the timer has run
find_timing_paths -path_delay max -group_path_count 1

set out [open $::env(REFERENCE_OUT) w]
foreach name $references {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "reference pin $name not found"
  }
  set clocks [get_property $pins clocks]
  if {[llength $clocks] != 1} {
    error "reference pin $name has [llength $clocks] clocks"
  }
  # the registers take the rising edge
  puts $out [format "%s\t%s\t%.2f\t%.2f" [get_full_name [lindex $clocks 0]] $name \
    [get_property $pins arrival_max_rise] [get_property $pins arrival_min_rise]]
}
close $out
