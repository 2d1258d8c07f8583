source flow/settings.tcl
set_layout_threads

# A bad input of the wiring comparison: the change's touched nets routed on the
# change's DEF with every other net left as regular wiring, as an incremental
# route would see them.
set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $eco_dir/edit/$design.def

set_routing_layers -signal $min_routing_layer-M5
global_route -start_incremental
global_route -end_incremental
# one pass is enough to show what the router does to the other nets
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer M5 -droute_end_iter 1 -verbose 1
write_def $::env(UNHELD_DEF)
