# unconstrained endpoints
# Pins on no net, such as scan inputs before stitching, are skipped because they lack
# a wire rather than a constraint.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set open {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      continue
    }
    lappend open $name
  }
  close $stream
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, the first [lindex $open 0] (see $report)"
  }
}
