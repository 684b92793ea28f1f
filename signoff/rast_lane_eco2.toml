include = "signoff/rast_lane.limits.toml"
name = "rast_lane_eco2"
design = "designs/rast_lane.json"

[files]
synth = "build/rast_lane/1_synth.v"
def = "build/eco2/lane/final.def"
gds = "build/eco2/lane/final.gds"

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

# the released routed lane is the start; the ECO moves cells to a higher threshold where slack allows,
# which keeps every cell's place, pins and wires
[frozen]
start = "build/rast_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a threshold swap changes a cell's master within its footprint and pins, so no cell moves, no wire changes and the clock tree's cells stay as released"

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 0.0

# half of the released lane's leakage at TT (0.097325 mW), and no more power than the released
# lane's 10.847 mW, both on the same workload
[[goal]]
figure = "leakage_power_mw"
max = 0.048662

[[goal]]
figure = "power_mw"
max = 10.846958
