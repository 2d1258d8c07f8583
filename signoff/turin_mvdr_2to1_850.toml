include = ["signoff/turin_mvdr.limits.toml", "signoff/feed_points_2to1.toml"]
design = "design_850.json"

[files]
synth = "build/turin_mvdr/synth/turin_mvdr.v"
def = "build/turin_mvdr_2to1/final/turin_mvdr.def"
gds = "build/turin_mvdr_2to1/final/turin_mvdr.gds"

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
