# slow corner for setup, fast for hold
set fast_libs {}
foreach vt {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]] 0]
  }
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}

# hold buffers
set hold_margin 10
# Hold repair takes the HB delay cells, which the settings bar from every other repair.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The SRAM has only a typical view, so both corners read it and the SDC derates it.
proc read_corners {} {
  global tech_lef cell_lefs sram_lef slow_libs fast_libs sram_lib
  define_corners slow fast
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow $sram_lib
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_liberty -corner fast $sram_lib
}
