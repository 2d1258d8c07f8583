set design turin_mvdr
# The layout's result depends on its thread count, so the count is fixed here and not
# taken from make. A metal-only change is judged against the base that make rebuilds,
# which must then be the released database whatever THREADS is.
set threads 6

# The layout tool lowers the count to the CPUs that the process may use, without an
# error, so a stage that gets fewer stops.
proc set_layout_threads {} {
  set_thread_count $::threads
  if {[thread_count] != $::threads} {
    error "the layout runs on $::threads threads, and this process may use only [thread_count]"
  }
}

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
# repairs keep the flip-flops as the scan swap left them, in lvt
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* SDF*_ASAP7_75t_SL}
set sram_master fakeram7_128x64
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
# macro roles by instance name
set sample_buffer_macros {u_buffer.*}
set covariance_store_macro {u_core.*}
set steering_store_macro {u_store.*}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# inputs
# Both outlines start from the one synthesized netlist.
set netlist build/$design/synth/$design.v
# The layout is timed in operation, with scan_en low as the func mode holds it. The
# shift paths keep their hold checks there, and their setup has the 100 MHz period of
# the shift mode, whereas with scan_en free its tree and the gates of scan_out were
# timed to the 1 GHz period (run 32).
set flow_sdc constraints/func.sdc
# core_clk period of the standard grade in ps, for its views
set standard_period 1176.4

# outline
# OUTLINE names the layout: the released 5:1 block or the 2:1 derivative. Its own
# settings give the die, the macro arrangement, the pin edges and the spare grid.
set outline 5to1
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  set outline $::env(OUTLINE)
}
if {![file exists flow/outline_$outline.tcl]} {
  error "no settings for the outline $outline"
}
source flow/outline_$outline.tcl

# routing
# per-net layer ranges come from the layout tool's own command
source tools/layout_hooks.tcl
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25

# sample buffer clock spine
# Wires at the kit's next allowed width, five times the least, and its wide-wire spacing.
set spine_layers M5-M7
set spine_widths {M5 0.12 M6 0.16 M7 0.16}
set spine_spacing 0.072

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# placement
set place_density 0.55

# scan
set scan_chains 16
set scan_gate_cell AND2x2_ASAP7_75t_L
