set run $::env(SOC_RUN)
source $run/session.tcl

foreach library $kit_libraries {
  read_liberty $library
}
read_liberty $model
read_verilog $run/top.v
link_design soc_top
read_sdc $run/top.sdc

# worst slack of each group
set slacks [open $run/slack.tsv w]
close [open $run/paths.rpt w]
set stream [open $run/groups.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] group direction clock high low driver load members
  set ports [get_ports $members]
  if {[llength $ports] != [llength $members]} {
    error "group $group has [llength $members] ports, the top [llength $ports]"
  }
  if {$direction eq "input"} {
    set where [list -from $ports]
  } else {
    set where [list -to $ports]
  }
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths {*}$where -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $slacks "$group\t$check\tnone\t-"
      continue
    }
    set end [lindex $ends 0]
    if {$direction eq "input"} {
      set port [get_full_name [get_property $end startpoint]]
    } else {
      set port [get_full_name [get_property $end endpoint]]
    }
    puts $slacks [format "%s\t%s\t%.1f\t%s" $group $check [get_property $end slack] $port]
    report_checks {*}$where -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance} -digits 1 >> $run/paths.rpt
  }
}
close $stream
puts $slacks end
close $slacks
