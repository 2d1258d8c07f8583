set build_dir build/$design
set outline_ratio 5.0

# The SoC abuts four copies of the block, so die and core stay those of release 1.0
# whatever the netlist's area. Utilization is held by the floorplan check instead.
set die_size {375.3 75.06}
set core_area {5.4 1.08 369.9 73.98}

# macros
# four facing sample pairs in a row along the north edge, the two stores stacked at
# the west end
set macro_arrangement north_row
set channel_width 8.0
set macro_halo 1.08
set west_end_space 12.0

# pins
set sample_pin_edge north
set beam_pin_edge south
set control_pin_edge west
set scan_pin_edge west
set pin_layers {north M5 south M5 west M4}

# sample buffer clock spine, along the row
set spine_axis x

# spare cell clusters
set spare_columns 24
set spare_rows 4
set cfg_spare_columns 2
set cfg_spare_rows 2
