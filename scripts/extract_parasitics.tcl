source flow/settings.tcl
set_thread_count $::env(THREADS)

# design from its DEF
# The kit's via resistances below are in the units of its Liberty, which must be read first.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(EXTRACT_DEF)

# extraction
# A DEF read leaves every cut layer at zero resistance. The kit's via values are set
# before extraction, as sign-off sets them.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
