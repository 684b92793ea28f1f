include = "signoff/rast_lane.limits.toml"
name = "rast_lane_eco3"
design = "designs/rast_lane_eco3.json"

[files]
synth = "build/eco3/lane/1_synth.v"
def = "build/eco3/lane/final.def"
gds = "build/eco3/lane/final.gds"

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

# release 1.2's routed lane is the start; the ECO replaces the fan-in cone of u_ring.request with the
# patched synthesis's, places the new cells around the held ones and routes the nets that changed
[frozen]
start = "build/eco2/lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring._228_", "u_ring._260_"]
reason = "u_ring._228_ and u_ring._260_ fed only the old fan-in of u_ring.request and are removed with it. No layer is held: the router rewires the changed nets, which reach M6, and moves neighbouring wires on M1 to M5, where every signal of the lane runs"

# the patch synthesizes to 9 gates on 17 nets; repair may add a buffer on each of those nets,
# which splits it in two, and the router may move one neighbour a net
[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_added"
max = 26.0

[[goal]]
figure = "nets_rerouted"
max = 68.0

# release 1.2's leakage and power goals still hold: half of release 1.1's leakage at TT (0.097325 mW),
# and no more power than release 1.1's 10.847 mW, on the same workload
[[goal]]
figure = "leakage_power_mw"
max = 0.048662

[[goal]]
figure = "power_mw"
max = 10.846958
