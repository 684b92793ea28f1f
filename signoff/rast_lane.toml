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

# the top drives every lane input from a register in the band and takes every output into one,
# so 30% of each period lies outside the lane (doc/plan.rst, lane port budgets)
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
