source flow/settings.tcl

set layout $build_dir/place/$design.def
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

# cells, and the macros by their M4 blockages
set options {}
foreach layer {M1 M2 M3 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}

save_image -resolution 0.25 {*}$options $picture
