include = ["signoff/rast_top.limits.toml", "signoff/rast_top.power.toml"]
name = "rast_top_eco3"
design = "designs/rast_top_eco3.json"
patience = 3

[files]
synth = "build/eco3/top/synth.v"
def = "build/eco3/top/final.def"
gds = "build/eco3/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.shift.sdc"]

[[macro]]
name = "rast_lane"
lef = "build/eco3/lane/rast_lane.lef"
gds = "build/eco3/lane/final.gds"
lib = { slow = "build/eco3/lane/rast_lane_ss.lib", typical = "build/eco3/lane/rast_lane_tt.lib", fast = "build/eco3/lane/rast_lane_ff.lib" }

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
reason = "clear-color write handshake (request and acknowledge), render hold and its echo, and the dispatcher's stopped, clear-busy and drained status: each is one level signal that reaches the other clock through a two-flop synchronizer. The hold's last stage is cleared while the core sees the ring reset"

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
from = ["u_reset.core_rst_n", "u_reset.u_ring_sync.stages[2]"]
modes = ["func"]
reason = "the core's distributed reset and the ring reset synchronizer's last stage each reach the other clock through a two-flop synchronizer and return that side of the handshake to idle; the core also clears the hold synchronizer's last stage with it"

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

# release 1.2's routed top is the start; the ECO replaces the fan-in cones of the core's copy of the
# ring reset and of the hold synchronizer's last stage with the patched synthesis's, and is timed with
# ECO 3's lane views
[frozen]
start = "build/eco2/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
except = ["_36546_"]
reason = "_36546_ fed only the old fan-in of u_reset.u_ring_to_core.metastable and is removed with it. M7 and above are held: the new nets keep to M2 to M5, and the router moves neighbouring wires below M7 only"

# the patch synthesizes to 3 gates on 7 nets; repair may add a buffer on each of those nets,
# which splits it in two, and the router may move one neighbour a net
[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_added"
max = 10.0

[[goal]]
figure = "nets_rerouted"
max = 28.0

# release 1.2's leakage and power goals still hold (signoff/rast_top_eco2.toml gives their derivation)
[[goal]]
figure = "leakage_power_mw"
max = 1.0619

[[goal]]
figure = "power_mw"
max = 262.66
