include = ["signoff/turin_mvdr.limits.toml", "signoff/feed_points_2to1.toml"]
design = "eco/steer_refusal/design.json"

[files]
synth = "build/steer_refusal/synth/turin_mvdr.v"
def = "build/turin_mvdr_2to1_steer_refusal/final/turin_mvdr.def"
gds = "build/turin_mvdr_2to1_steer_refusal/final/turin_mvdr.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and the interface ignores bits 1:0 of every address"

# 1 GHz grade
[[goal]]
figure = "period_ns"
max = 1.0

# the SRAMs' fixed 30 mW and the rest at the standard grade's energy a segment, 30 + 22 x 1000/850
[[goal]]
figure = "power_mw"
max = 56

# metal revision 3: the change of function on the frozen base
[frozen]
start = "build/turin_mvdr_2to1/final/turin_mvdr.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["M7", "V6"]
reason = "metal revision 3 is wired on M1 to M5 over the final layout of the 2:1 derivative of release 1.4, whose cells, pins and clock tree it keeps; one net that it reroutes, the read mux's output ahead of the inverter into bit 7 of the read data, had a segment on M6, so M6 and V5 are not held"

[[goal]]
figure = "bench_revision"
min = 4867
max = 4867

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The frozen netlist comparison leaves out a cell that drives nothing, so the move of
# revision bits 0 and 1 from their low ties to the open high twins counts as two cells
# added and two removed. The base layers' comparison holds every cell and its place.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

# every net that the change's script touched, and no other
[[goal]]
figure = "nets_rerouted"
min = 86
max = 86
