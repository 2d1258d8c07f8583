source flow/settings.tcl
set_layout_threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $build_dir/floorplan/$design.odb

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M7 straps are the block's supply pins, where the SoC's M8 straps land. The M6 to M7
# vias are spaced at 0.08 um because pdngen's default of 0.034 um breaks the sign-off
# deck's V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.64 -pitch $m7_strap_pitch -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# macro grid
# The macros block M1 to M4 and carry their supply on M4 bars, which the core's M5
# straps cross.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# supply checks
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $build_dir/power
write_db $build_dir/power/$design.odb
