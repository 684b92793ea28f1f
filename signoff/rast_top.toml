include = "signoff/rast_top.limits.toml"
design = "designs/rast_top.json"
patience = 3

[files]
synth = "build/rast_top/synth.v"
def = "build/rast_top/final.def"
gds = "build/rast_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.shift.sdc"]

[[macro]]
name = "rast_lane"
lef = "build/rast_lane/rast_lane.lef"
gds = "build/rast_lane/final.gds"
lib = { slow = "build/rast_lane/rast_lane_ss.lib", typical = "build/rast_lane/rast_lane_tt.lib", fast = "build/rast_lane/rast_lane_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
