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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement; the RTL ties scan_out to scan_in"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "four-phase write handshake: the request and the acknowledge each reach the other clock through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reset_n", "u_ring.ring_reset_n"]
modes = ["func"]
reason = "each domain's registered reset reaches the other clock through a two-flop synchronizer and returns that side of the handshake to idle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_address", "u_ring.write_data"]
reason = "held write address and data, stable while the request is high; the profile's clock gates open only on the synchronized request, two core cycles after it rises"

[[crossing]]
scheme = "static"
from = ["lane_x", "lane_y"]
to = ["u_ring.lane_index"]
reason = "lane position straps, tied at the top"
