include = ["signoff/rast_top.limits.toml", "signoff/rast_top.power.toml"]
name = "rast_top_eco1"
design = "designs/rast_top_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched by location after the first placement into the chains that the RTL runs through the lanes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_ring.hold_level", "u_ring.u_hold_sync.q", "u_dispatch.stopped", "u_dispatch.clear_busy", "u_dispatch.drained"]
reason = "clear-color write handshake (request and acknowledge), render hold and its echo, and the dispatcher's stopped, clear-busy and drained status: each is one level signal that reaches the other clock through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stages"]
modes = ["func"]
reason = "asynchronous core reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stages"]
modes = ["func"]
reason = "asynchronous ring reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n", "u_reset.ring_node_rst_n"]
modes = ["func"]
reason = "each domain's registered reset reaches the other clock through a two-flop synchronizer and returns that side of the handshake to idle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_data"]
to = ["u_ring.clear_color"]
reason = "held clear-color write data, stable while the request is high; clear_color loads only on the synchronized request, and the acknowledge returns before the ring side changes the data"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "scan data: with scan_en low every scan flop in the lanes takes its functional input, so the lanes never sample scan_in in this mode; the chains shift only in shift mode, on the shift clock"

# the released routed top is the start; the ECO adds the drained status and its synchronizer
[frozen]
start = "build/rast_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["_28915_", "_28917_", "_28918_", "_28919_", "_28922_", "_28923_", "u_dispatch.drained$_DFF_P_", "u_ring.u_drained_sync.metastable$_DFF_P_", "u_ring.u_drained_sync.q$_DFF_P_"]
reason = "the six gates _28915_ to _28923_ fed only the old fan-in of u_ring.chain_out_data[3] and are removed with it; u_dispatch.drained and the two stages of u_ring.u_drained_sync are the change's new registers, whose clock pins join the nearest released leaf net of their clock. Only the supply mesh layers are held: in a trial with M1 to M7 held as well, the router changed wires on every signal layer, since it moves released neighbours aside even where the new nets keep to M2 to M5"

# the patch synthesizes to 118 cells (115 gates and 3 registers) on 248 nets; repair may add one
# buffer a cell, and the router may move one neighbour a net
[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_added"
max = 236.0

[[goal]]
figure = "nets_rerouted"
max = 496.0
