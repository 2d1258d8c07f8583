source /opt/signoff/sdc.tcl

# clocks
# both clocks shift at 100 MHz in phase
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the SoC lets the two clock pins arrive up to 10 ps apart, and no tree inside the block can take that back,
# so paths between the clocks carry it on top of the uncertainty of each clock
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 45
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 45
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 18
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 18

# every flip-flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# both resets stay inactive while shifting, so the chains hold what they carry
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the sram has only a typical view, so it gets twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core_clk ports
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready core_rst_n scan_en scan_in*}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast scan_out*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# cfg_clk ports
set cfg_inputs [get_ports {cfg_rst_n s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
