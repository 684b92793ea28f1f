diff -ruN -x '*.orig' a/rtl/common/rast_sync_clear.sv b/rtl/common/rast_sync_clear.sv
--- a/rtl/common/rast_sync_clear.sv
+++ b/rtl/common/rast_sync_clear.sv
@@ -0,0 +1,19 @@
+module rast_sync_clear #(
+  parameter int WIDTH = 1
+) (
+  input  logic             clk,
+  input  logic             clear_n,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  logic [WIDTH-1:0] metastable;
+
+  // the clear acts on the last stage alone, so that the first stage takes
+  // the foreign signal and nothing else
+  always_ff @(posedge clk) begin
+    metastable <= d;
+    q <= clear_n ? metastable : '0;
+  end
+
+endmodule
diff -ruN -x '*.orig' a/rtl/lane/rast_lane_ring.sv b/rtl/lane/rast_lane_ring.sv
--- a/rtl/lane/rast_lane_ring.sv
+++ b/rtl/lane/rast_lane_ring.sv
@@ -132,12 +132,15 @@
     .q(acknowledge_ring)
   );
 
+  // the data word of a write taken at its header raises the request even
+  // while the core is seen in reset, because the header has already answered
+  // taken and the core side also writes in reset
   always_ff @(posedge ring_clk) begin
-    if (ring_reset || core_down) begin
+    if (ring_reset) begin
       request <= 1'b0;
     end else if (data_word && take_pending) begin
       request <= 1'b1;
-    end else if (acknowledge_ring) begin
+    end else if (core_down || acknowledge_ring) begin
       request <= 1'b0;
     end
   end
diff -ruN -x '*.orig' a/rtl/top/rast_reset.sv b/rtl/top/rast_reset.sv
--- a/rtl/top/rast_reset.sv
+++ b/rtl/top/rast_reset.sv
@@ -63,9 +63,13 @@
     .q(core_in_ring)
   );
 
+  // the core takes the ring reset from the synchronizer's output, which is
+  // low from the third ring edge, so that at power-up the core's side of the
+  // ring is idle before a core reset of the minimum length ends, even though
+  // the ring nodes leave their power-up state only at the seventh
   rast_sync u_ring_to_core (
     .clk(clk),
-    .d(ring_node_rst_n),
+    .d(ring_port_rst_n),
     .q(ring_in_core)
   );
 
diff -ruN -x '*.orig' a/rtl/top/rast_top_ring.sv b/rtl/top/rast_top_ring.sv
--- a/rtl/top/rast_top_ring.sv
+++ b/rtl/top/rast_top_ring.sv
@@ -278,8 +278,11 @@
     end
   end
 
-  rast_sync u_hold_sync (
+  // the core sees no hold while it sees the ring reset, since the ring side's
+  // hold level is valid only once that reset has acted
+  rast_sync_clear u_hold_sync (
     .clk(clk),
+    .clear_n(core_ring_rst_n),
     .d(hold_level),
     .q(core_hold)
   );
