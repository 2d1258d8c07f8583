source /opt/signoff/sdc.tcl

# grade
# The layout is built for the 1 GHz grade. The standard grade's sign-off gives its own
# core_clk period in ps through CORE_PERIOD, and cfg_clk stays exactly twice core_clk.
set core_period 1000.0
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set cfg_period [expr {2.0 * $core_period}]

# core_clk
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# every cfg_clk rise falls on a core_clk rise, as it does at the common source
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $core_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# between the clocks
# the SoC lets the two clock pins arrive up to 10 ps apart, and no tree inside the block can take that back,
# so paths between the clocks carry it on top of the uncertainty of each clock
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 45
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 45
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 18
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 18

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram has only a typical view, so it gets twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 $control_outputs

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# samples in
set sample_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max 470 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# beams out
set beam_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 470 $beam_outputs
set_output_delay {*}$core_outside -min 0 $beam_outputs
set_input_delay {*}$core_outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# resets
set_input_delay {*}$core_outside -max 470 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max 470 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# test
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -max 470 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# control
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$cfg_outside -max 1290 $control_inputs
set_input_delay {*}$cfg_outside -min 0 $control_inputs
set_output_delay {*}$cfg_outside -max 1290 $control_outputs
set_output_delay {*}$cfg_outside -min 0 $control_outputs
