# The release's own view script, with the change's build folder in place of the base's.
rename source source_file
proc source {file} {
  uplevel 1 [list source_file $file]
  if {$file eq "flow/settings.tcl"} {
    uplevel #0 {set build_dir $::env(ECO_DIR)}
  }
}
source flow/views.tcl
