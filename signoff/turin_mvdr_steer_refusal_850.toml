include = ["signoff/turin_mvdr.limits.toml", "signoff/feed_points.toml"]
design = "eco/steer_refusal/design_850.json"

[files]
synth = "build/steer_refusal/synth/turin_mvdr.v"
def = "build/turin_mvdr_steer_refusal/final/turin_mvdr.def"
gds = "build/turin_mvdr_steer_refusal/final/turin_mvdr.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1176.4" }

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

# standard grade, from the layout of the 1 GHz grade
[[goal]]
figure = "period_ns"
max = 1.1764

[[goal]]
figure = "power_mw"
max = 52

# metal revision 3: the change of function on the frozen base
[frozen]
start = "build/turin_mvdr/final/turin_mvdr.def"
keep = ["ports", "pins", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "V5", "V6"]
reason = "metal revision 3 is wired on M1 to M5 over the final layout of the 5:1 block of release 1.3, whose cells, pins and clock tree it keeps"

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
min = 84
max = 84
