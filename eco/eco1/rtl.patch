diff -ruN a/rtl/top/rast_back.sv b/rtl/top/rast_back.sv
--- a/rtl/top/rast_back.sv
+++ b/rtl/top/rast_back.sv
@@ -12,6 +12,7 @@
   input  logic [31:0]  clear_color,
   input  logic         refill_start,
   output logic         back_busy,
+  output logic         pixel_idle,
   output logic         filling,
   output logic         tile_dirty,
   input  logic         pix_ready,
@@ -140,6 +141,7 @@
     .scan_en       (scan_en),
     .start         (stream_start),
     .busy          (stream_busy),
+    .idle          (pixel_idle),
     .read_valid    (stream_read_valid),
     .read_macro    (stream_read_macro),
     .read_address  (stream_read_address),
diff -ruN a/rtl/top/rast_dispatch.sv b/rtl/top/rast_dispatch.sv
--- a/rtl/top/rast_dispatch.sv
+++ b/rtl/top/rast_dispatch.sv
@@ -19,13 +19,15 @@
   output logic                        comp_tile_end,
   output logic                        refill_start,
   input  logic                        back_busy,
+  input  logic                        pixel_idle,
   input  logic                        tile_dirty,
   input  logic                        fill_done,
   input  logic                        filling,
   input  logic                        core_hold,
   input  logic                        clear_write,
   output logic                        stopped,
-  output logic                        clear_busy
+  output logic                        clear_busy,
+  output logic                        drained
 );
 
   localparam int KEPT_BITS = REC_TILE_END + 1;
@@ -244,6 +246,16 @@
     end
   end
 
+  // drained
+  // comp_start is read because back_busy rises only one cycle after it
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drained <= 1'b0;
+    end else begin
+      drained <= state == STOP && state_next == STOP && !comp_start && !back_busy && !clear_busy && !filling && pixel_idle;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (path_done) begin
       comp_paint <= head[REC_PAINT +: 32];
diff -ruN a/rtl/top/rast_pixel_out.sv b/rtl/top/rast_pixel_out.sv
--- a/rtl/top/rast_pixel_out.sv
+++ b/rtl/top/rast_pixel_out.sv
@@ -5,6 +5,7 @@
   input  logic         scan_en,
   input  logic         start,
   output logic         busy,
+  output logic         idle,
   output logic         read_valid,
   output logic         read_macro,
   output logic [7:0]   read_address,
@@ -82,6 +83,7 @@
   end
 
   assign busy = reading || write_valid;
+  assign idle = !busy && !pix_valid && skid_empty;
 
   // skid buffer
   assign load = pix_ready || !pix_valid;
diff -ruN a/rtl/top/rast_top.sv b/rtl/top/rast_top.sv
--- a/rtl/top/rast_top.sv
+++ b/rtl/top/rast_top.sv
@@ -107,12 +107,14 @@
   logic                        comp_tile_end;
   logic                        refill_start;
   logic                        back_busy;
+  logic                        pixel_idle;
   logic                        tile_dirty;
   logic                        core_hold;
   logic                        clear_write;
   logic [31:0]                 clear_color;
   logic                        stopped;
   logic                        clear_busy;
+  logic                        drained;
 
   rast_dispatch u_dispatch (
     .clk(clk),
@@ -133,13 +135,15 @@
     .comp_tile_end(comp_tile_end),
     .refill_start(refill_start),
     .back_busy(back_busy),
+    .pixel_idle(pixel_idle),
     .tile_dirty(tile_dirty),
     .fill_done(fill_done),
     .filling(filling),
     .core_hold(core_hold),
     .clear_write(clear_write),
     .stopped(stopped),
-    .clear_busy(clear_busy)
+    .clear_busy(clear_busy),
+    .drained(drained)
   );
 
   // broadcast
@@ -255,6 +259,7 @@
     .core_ring_rst_n(core_ring_rst_n),
     .stopped(stopped),
     .clear_busy(clear_busy),
+    .drained(drained),
     .core_hold(core_hold),
     .clear_write(clear_write),
     .clear_color(clear_color)
@@ -275,6 +280,7 @@
     .clear_color(clear_color),
     .refill_start(refill_start),
     .back_busy(back_busy),
+    .pixel_idle(pixel_idle),
     .filling(filling),
     .tile_dirty(tile_dirty),
     .pix_ready(pix_ready),
diff -ruN a/rtl/top/rast_top_ring.sv b/rtl/top/rast_top_ring.sv
--- a/rtl/top/rast_top_ring.sv
+++ b/rtl/top/rast_top_ring.sv
@@ -18,6 +18,7 @@
   input  logic        core_ring_rst_n,
   input  logic        stopped,
   input  logic        clear_busy,
+  input  logic        drained,
   output logic        core_hold,
   output logic        clear_write,
   output logic [31:0] clear_color
@@ -33,6 +34,8 @@
   logic        stopped_seen;
   logic        stopped_view;
   logic        fill_seen;
+  logic        drained_seen;
+  logic        drained_view;
   logic        request;
   logic        acknowledge;
   logic        acknowledge_seen;
@@ -46,6 +49,10 @@
   assign stopped_view = hold_level && hold_seen && stopped_seen;
   assign top_idle = !request && !acknowledge_seen;
 
+  // a clear-color write sent while drained is seen meets none of its refusals
+  // but an open handshake of its own
+  assign drained_view = hold && stopped_view && drained_seen && !fill_seen && !release_in_flight && ring_core_rst_n;
+
   // pin registers
   logic        in_valid;
   logic [31:0] in_data;
@@ -170,6 +177,7 @@
     status[0] = stopped_view;
     status[1] = !ring_core_rst_n;
     status[2] = hold;
+    status[3] = drained_view;
     case (pending_address)
       CONTROL[1:0]: read_value = {31'd0, hold};
       CLEAR_COLOR[1:0]: read_value = color_copy;
@@ -294,6 +302,12 @@
     .q(fill_seen)
   );
 
+  rast_sync u_drained_sync (
+    .clk(ring_clk),
+    .d(drained),
+    .q(drained_seen)
+  );
+
   // clear color handshake, ring side
   logic [31:0] write_data;
 
