set build_dir build/${design}_2to1
set outline_ratio 2.0

# The core is sized for the 5:1 block's cells at 48% in a 2:1 die. Every margin is
# four rows, since no edge carries a ring.
set die_size {234.36 117.18}
set core_area {1.08 1.08 233.28 116.10}

# macros
# four facing sample pairs in a column along the west edge, the two stores stacked at
# the south edge east of it
set macro_arrangement west_column
set channel_width 8.0
set macro_halo 1.08
set pair_gap 2.16
set store_offset 40.0

# pins
set sample_pin_edge west
set beam_pin_edge east
set control_pin_edge south
set scan_pin_edge south
set pin_layers {west {M4 M6} east {M4 M6} south M5}

# sample buffer clock spine, up the column
set spine_axis y

# spare cell clusters
set spare_columns 12
set spare_rows 8
# The cfg_clk flops lie in a band along the south edge, so their four clusters
# form one row.
set cfg_spare_columns 4
set cfg_spare_rows 1
