include = ["signoff/rast_top.limits.toml", "signoff/rast_top.power.toml"]
name = "rast_top_eco2"
design = "designs/rast_top_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth.v"
def = "build/eco2/top/final.def"
gds = "build/eco2/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.shift.sdc"]

[[macro]]
name = "rast_lane"
lef = "build/eco2/lane/rast_lane.lef"
gds = "build/eco2/lane/final.gds"
lib = { slow = "build/eco2/lane/rast_lane_ss.lib", typical = "build/eco2/lane/rast_lane_tt.lib", fast = "build/eco2/lane/rast_lane_ff.lib" }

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

# release 1.1's routed top is the start; the ECO moves the top's own cells to a higher threshold where
# slack allows, timed with the swapped lane's views, which keeps every cell's place, pins and wires
[frozen]
start = "build/eco1/final.def"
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

# the top's leakage figure holds its own cells (0.061 mW at TT in release 1.1) and the eight memories
# (1.031 mW from their typical view), and the lanes' views carry no leakage. A threshold swap reaches
# only the top's own cells, so like is compared with like: the memories as released and half of the
# own cells' leakage, 1.0312 + 0.0307 mW. The lanes' leakage is judged by rast_lane_eco2
[[goal]]
figure = "leakage_power_mw"
max = 1.0619

[[goal]]
figure = "power_mw"
max = 262.66
