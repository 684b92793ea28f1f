include = "signoff/rast_lane.limits.toml"
design = "designs/rast_lane.json"

[files]
synth = "build/rast_lane/1_synth.v"
def = "build/rast_lane/final.def"
gds = "build/rast_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_lane.shift.sdc"]
