diff -ruN -x '*.orig' a/tb/rast_top_tb.sv b/tb/rast_top_tb.sv
--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -56,6 +56,7 @@
   localparam int STATUS_STOPPED = 0;
   localparam int STATUS_RESET = 1;
   localparam int STATUS_HOLD = 2;
+  localparam int STATUS_DRAINED = 3;
   localparam int TAKEN = 0;
   localparam int REFUSED = 1;
   localparam int BUSY = 2;
@@ -67,7 +68,24 @@
   localparam logic [31:0] GARBAGE_COLOR = 32'hff13_57c9;
   localparam logic [31:0] SECOND_COLOR = 32'h8020_4060;
 
-  typedef enum int {READY_HIGH, READY_RANDOM, READY_PULSE, READY_REACTIVE} ready_mode_t;
+  // STATUS bit 3 follows the core's drained state within three ring cycles
+  localparam real DRAINED_LAG_NS = 3 * RING_PERIOD_NS;
+  localparam int RESET_SEEN_EDGES = 5;
+  localparam int FILL_END_MARGIN = 4;
+
+  // after stopped is seen the back end ends within a refill (256 cycles) and a composite of all 128 blocks (520)
+  localparam int BACK_END_CLOCKS = 1200;
+
+  // the ring nodes' offsets from the pins are known to one cycle, so a release is checked with one cycle either side
+  localparam int RELEASE_LOW_CYCLES = 32;
+  localparam int RELEASE_HIGH_CYCLES = 36;
+
+  localparam int DRAIN_STALL_CLOCKS = 3000;
+  localparam int DRAIN_STEP_CLOCKS = 400;
+  localparam int PAIR_LIMIT = 200;
+  localparam int HISTORY = 64;
+
+  typedef enum int {READY_HIGH, READY_RANDOM, READY_PULSE, READY_REACTIVE, READY_LOW} ready_mode_t;
 
   typedef struct packed {
     logic [31:0] id;
@@ -202,6 +220,30 @@
   bit pix_waiting = 1'b0;
   logic [127:0] waiting_data = '0;
   logic waiting_last = 1'b0;
+  int ready_stop_beat = -1;
+
+  // drained scoreboard: when the pixel link held a beat, when each core reset and its fill ran, and each release
+  realtime busy_from [$];
+  realtime busy_until [$];
+  realtime reset_from [$];
+  realtime reset_until [$];
+  bit reset_open = 1'b0;
+  realtime last_beat_time = 0.0;
+  realtime fill_end_time = 0.0;
+  realtime core_reset_edge = 0.0;
+  longint release_from [$];
+  longint release_until [$];
+  bit release_sure [$];
+  longint release_header_cycle = 0;
+  bit stop_seen = 1'b0;
+  realtime stop_seen_time = 0.0;
+  realtime episode_floor = 0.0;
+  realtime status_times [$];
+  logic [31:0] status_values [$];
+  bit status_polling = 1'b0;
+  int status_reads = 0;
+  int status_held_low = 0;
+  int status_held_high = 0;
 
   logic [31:0] ring_tx [$];
   int ring_tx_wait [$];
@@ -212,6 +254,7 @@
   longint ring_latency = 0;
   bit ring_half = 1'b0;
   logic [31:0] ring_first_word = '0;
+  longint ring_first_cycle = 0;
   bit ring_send_early = 1'b0;
   int ring_start_edge = RING_FIRST_EDGE;
   int ring_drop_edge = 0;
@@ -237,6 +280,20 @@
     if (!core_reset_n_seen) begin
       core_low_edges++;
       core_high_edges = 0;
+      if (core_low_edges == 1) begin
+        core_reset_edge = $realtime;
+        stop_seen = 1'b0;
+        episode_floor = $realtime;
+        if (!reset_open) begin
+          reset_from.push_back($realtime + RESET_SEEN_EDGES * period_ns + DRAINED_LAG_NS);
+          reset_until.push_back(1.0e12);
+          reset_open = 1'b1;
+          if (reset_from.size() > HISTORY) begin
+            void'(reset_from.pop_front());
+            void'(reset_until.pop_front());
+          end
+        end
+      end
     end else begin
       core_low_edges = 0;
       core_high_edges++;
@@ -255,6 +312,8 @@
   end
 
   function automatic bit choose_ready();
+    if (beat == ready_stop_beat)
+      return 1'b0;
     if (ready_low_cycles > 0) begin
       ready_low_cycles--;
       return 1'b0;
@@ -263,6 +322,7 @@
       READY_RANDOM: return $urandom_range(99) < ready_percent;
       READY_PULSE: return cycle % longint'(pulse_interval) == 0;
       READY_REACTIVE: return reactive_seen;
+      READY_LOW: return 1'b0;
       default: return 1'b1;
     endcase
   endfunction
@@ -288,6 +348,8 @@
       hold_low_beat = -1;
     end
     beat++;
+    if (beat == TILE_BEATS)
+      last_beat_time = $realtime + low_ns;
     if (beat == TILE_BEATS) begin
       if (mismatches > tile_mismatch_mark)
         $display("case %s tile %0d: %0d beats mismatched", case_name, expect_tile[0], mismatches - tile_mismatch_mark);
@@ -303,6 +365,7 @@
   always @(negedge clk) begin : core_side
     bit ready;
     bit next_valid;
+    bit busy;
     cycle++;
 
     // reset checks and flush
@@ -324,6 +387,13 @@
     end
     if (core_reset_n_seen)
       core_flushed = 1'b0;
+
+    // the fill after a core reset has ended by the edge at which seg_ready rises
+    if (reset_open && core_reset_n_seen && seg_ready === 1'b1) begin
+      reset_until[reset_until.size() - 1] = last_clk_rise - FILL_END_MARGIN * period_ns;
+      fill_end_time = last_clk_rise;
+      reset_open = 1'b0;
+    end
     if (core_armed && core_reset_n_seen && core_high_edges < FILL_CYCLES && seg_ready)
       fail("seg_ready high before the clear fill can have ended");
 
@@ -358,6 +428,21 @@
     end
     ready = choose_ready();
     pix_ready <= ready;
+
+    // a beat in the output register or skid buffer, or a tile part streamed, keeps the link busy to the next edge
+    busy = core_armed && (pix_valid === 1'b1 || beat != 0);
+    if (busy) begin
+      if (busy_until.size() > 0 && busy_until[busy_until.size() - 1] >= $realtime - period_ns) begin
+        busy_until[busy_until.size() - 1] = $realtime + low_ns;
+      end else begin
+        busy_from.push_back($realtime - high_ns);
+        busy_until.push_back($realtime + low_ns);
+        if (busy_from.size() > HISTORY) begin
+          void'(busy_from.pop_front());
+          void'(busy_until.pop_front());
+        end
+      end
+    end
     if (core_armed && !(!core_reset_n_seen && core_low_edges >= PORT_RESET_EDGES) && pix_valid) begin
       if (expect_tile.size() == 0)
         fail("pix_valid offered with no tile expected");
@@ -399,7 +484,7 @@
       fail($sformatf("ring answer %h acted on a write to STATUS", header));
     if (!(node == NODE_TOP && !write && addressed) && data !== sent.data)
       fail($sformatf("ring answer to packet %h changed its data from %h to %h", sent.header, sent.data, data));
-    if (node == NODE_TOP && !write && address == TOP_STATUS && data[31:3] != 0)
+    if (node == NODE_TOP && !write && address == TOP_STATUS && data[31:4] != 0)
       fail($sformatf("STATUS read %h has reserved bits set", data));
     if (node == NODE_TOP && !write && address == TOP_CONTROL && data[31:1] != 0)
       fail($sformatf("CONTROL read %h has reserved bits set", data));
@@ -407,9 +492,117 @@
       fail($sformatf("ring write %h %h was taken while it must be blocked or refused", sent.header, sent.data));
   endfunction
 
+  // a word offered at a falling ring edge is taken at the next rising one
+  function automatic realtime ring_entry_time(longint sent_cycle);
+    return RING_PHASE_NS + RING_PERIOD_NS * sent_cycle;
+  endfunction
+
+  function automatic bit near_release(longint data_cycle);
+    foreach (release_from[index])
+      if (data_cycle >= release_from[index] - 1 && data_cycle <= release_until[index] + 2)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // STATUS bit 3 against the pixel link, the resets, the fills and the releases seen at the ports
+  function automatic void check_drained(ring_packet_t sent, logic [31:0] header, logic [31:0] data,
+                                        longint header_cycle, longint data_cycle);
+    bit write;
+    int address;
+    realtime entered;
+    bit drained;
+    bit low;
+    bit settled;
+    write = sent.header[31];
+    address = int'(sent.header[23:16]);
+    if (int'(sent.header[28:24]) != NODE_TOP)
+      return;
+    entered = ring_entry_time(data_cycle);
+
+    // every CONTROL write ends a hold period; a release holds bit 3 low until its header has left the exit node
+    if (write && address == TOP_CONTROL) begin
+      stop_seen = 1'b0;
+      episode_floor = entered;
+      if (!sent.data[0]) begin
+        release_sure.push_back(data_cycle - header_cycle <= CONTROL_GAP_LIMIT + 1 && !near_release(data_cycle));
+        release_from.push_back(data_cycle);
+        release_until.push_back(data_cycle > header_cycle + RELEASE_HIGH_CYCLES ? data_cycle + RELEASE_HIGH_CYCLES
+                                                                                 : header_cycle + RELEASE_HIGH_CYCLES);
+        release_header_cycle = header_cycle;
+        if (release_from.size() > HISTORY) begin
+          void'(release_sure.pop_front());
+          void'(release_from.pop_front());
+          void'(release_until.pop_front());
+        end
+      end
+      return;
+    end
+    if (write || address != TOP_STATUS || !header[TAKEN])
+      return;
+    drained = data[STATUS_DRAINED];
+    status_times.push_back(entered);
+    status_values.push_back(data);
+    if (status_times.size() > 8 * 1024) begin
+      void'(status_times.pop_front());
+      void'(status_values.pop_front());
+    end
+
+    // never high early
+    status_reads++;
+    low = 1'b0;
+    if (!(data[STATUS_HOLD] && data[STATUS_STOPPED] && !data[STATUS_RESET])) begin
+      low = 1'b1;
+      if (drained)
+        fail($sformatf("STATUS read %h: drained without the hold and stopped, or with the core in reset", data));
+    end
+    foreach (busy_from[index])
+      if (entered >= busy_from[index] && entered <= busy_until[index]) begin
+        low = 1'b1;
+        if (drained)
+          fail($sformatf("STATUS read %h entering at %0.2f ns: drained while the pixel link held a beat (busy from %0.2f to %0.2f ns)",
+                         data, entered, busy_from[index], busy_until[index]));
+      end
+    foreach (reset_from[index])
+      if (entered >= reset_from[index] && entered < reset_until[index]) begin
+        low = 1'b1;
+        if (drained)
+          fail($sformatf("STATUS read %h entering at %0.2f ns: drained in a core reset or the clear fill after it (%0.2f to %0.2f ns)",
+                         data, entered, reset_from[index], reset_until[index]));
+      end
+    foreach (release_from[index])
+      if (release_sure[index] && data_cycle > release_from[index]
+          && data_cycle <= release_until[index] - (RELEASE_HIGH_CYCLES - RELEASE_LOW_CYCLES)) begin
+        low = 1'b1;
+        if (drained)
+          fail($sformatf("STATUS read %h: drained %0d ring cycles behind a release's data word", data,
+                         data_cycle - release_from[index]));
+      end
+    if (low)
+      status_held_low++;
+
+    // high once the hold, stopped, the back end and the pixel link have settled
+    if (!data[STATUS_HOLD] || !data[STATUS_STOPPED] || data[STATUS_RESET]) begin
+      stop_seen = 1'b0;
+    end else if (!stop_seen && entered > episode_floor) begin
+      stop_seen = 1'b1;
+      stop_seen_time = entered;
+    end
+    settled = stop_seen && entered >= stop_seen_time + BACK_END_CLOCKS * period_ns && !reset_open
+              && entered >= fill_end_time + DRAINED_LAG_NS && !near_release(data_cycle);
+    foreach (busy_from[index])
+      if (busy_from[index] <= entered && busy_until[index] + DRAINED_LAG_NS > entered)
+        settled = 1'b0;
+    if (settled)
+      status_held_high++;
+    if (settled && !drained)
+      fail($sformatf("STATUS read %h entering at %0.2f ns: not drained, with the hold and stopped seen since %0.2f ns and the pixel link idle",
+                     data, entered, stop_seen_time));
+  endfunction
+
   always @(negedge ring_clk) begin : ring_side
     ring_packet_t sent;
     longint latency;
+    longint word_cycle;
     ring_cycle++;
     if (!ring_reset_n_seen) begin
       if (ring_low_edges >= RING_PORT_RESET_EDGES) begin
@@ -423,6 +616,11 @@
       ring_flight.delete();
       ring_half = 1'b0;
       ring_first_sent_edge = 0;
+      stop_seen = 1'b0;
+      episode_floor = $realtime + RING_PERIOD_NS;
+      release_sure.delete();
+      release_from.delete();
+      release_until.delete();
 
       // junk during the reset, or the word for the first edge if the pin rises before the next one
       if (ring_drop_edge == 1) begin
@@ -437,7 +635,8 @@
         if (ring_flight.size() == 0 || ring_sent_cycles.size() == 0) begin
           fail($sformatf("ring word %h came out with no packet sent", ring_out_data));
         end else begin
-          latency = ring_cycle - ring_sent_cycles.pop_front();
+          word_cycle = ring_sent_cycles.pop_front();
+          latency = ring_cycle - word_cycle;
           if (ring_latency == 0 && latency < longint'(RING_MIN_LATENCY))
             fail($sformatf("ring word came out after %0d ring cycles", latency));
           else if (ring_latency == 0)
@@ -446,13 +645,15 @@
             fail($sformatf("ring latency changed from %0d to %0d cycles", ring_latency, latency));
           if (!ring_half) begin
             ring_first_word = ring_out_data;
+            ring_first_cycle = word_cycle;
             ring_half = 1'b1;
           end else begin
             ring_half = 1'b0;
             sent = ring_flight.pop_front();
             check_answer(sent, ring_first_word, ring_out_data);
+            check_drained(sent, ring_first_word, ring_out_data, ring_first_cycle, word_cycle);
             ring_answers.push_back('{id: sent.id, header: ring_first_word, data: ring_out_data, untaken: 1'b0});
-            if (ring_answers.size() > 64)
+            if (ring_answers.size() > 512)
               void'(ring_answers.pop_front());
           end
         end
@@ -656,6 +857,9 @@
     logic [31:0] data;
     ring_post(1'b0, node, address, $urandom(), 1'b0, id);
     ring_check(id, 4'b0001, what, data);
+    // STATUS bit 3 is judged for every read by check_drained
+    if (node == NODE_TOP && address == TOP_STATUS)
+      data[3] = expected[3];
     if (node == NODE_TOP && data !== expected)
       fail($sformatf("%s reads %h, %h expected", what, data, expected));
   endtask
@@ -798,6 +1002,16 @@
     end
   end
 
+  // STATUS reads back to back, other packets in between
+  initial begin : status_poller
+    logic [31:0] id;
+    forever begin
+      @(negedge ring_clk);
+      if (status_polling && ring_reset_n_seen && ring_armed && ring_tx.size() <= 1)
+        ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, id);
+    end
+  end
+
   // resets; a random edge is kept off the rising clock edges so the bench counts what the synchronizers see
   task automatic clear_core_edge();
     if ($realtime - last_clk_rise < 0.02 || $realtime - last_clk_rise > period_ns - 0.02)
@@ -1780,6 +1994,503 @@
     wait_idle(10000);
   endtask
 
+  // drained runs
+  task automatic drained_start(input string name);
+    noise_on = 1'b0;
+    noise_writes = 1'b0;
+    status_polling = 1'b0;
+    seg_gap_percent = 0;
+    ready_mode = READY_HIGH;
+    ready_stop_beat = -1;
+    both_resets(1'b0);
+    load_case(name);
+    setup_case(1'b1);
+  endtask
+
+  task automatic wait_drained(input string what);
+    logic [31:0] status;
+    for (int poll = 0; poll < 100; poll++) begin
+      ring_read(NODE_TOP, TOP_STATUS, status);
+      if (status[STATUS_DRAINED])
+        return;
+      wait_ring_clocks(4);
+    end
+    fail($sformatf("%s: STATUS bit 3 never rose (STATUS %h)", what, status));
+  endtask
+
+  task automatic wait_beat(input int target, input int limit);
+    int waited;
+    waited = 0;
+    while (beat != target) begin
+      @(negedge clk);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("time-out waiting for beat %0d (beat %0d)", target, beat));
+        return;
+      end
+    end
+  endtask
+
+  task automatic status_start();
+    status_times.delete();
+    status_values.delete();
+    status_polling = 1'b1;
+  endtask
+
+  task automatic status_stop();
+    status_polling = 1'b0;
+    wait_ring_clocks(RING_ANSWER_CYCLES / 2);
+  endtask
+
+  // bit 3 of the logged reads: low for those entering in [low_from, low_until), high in [high_from, high_until)
+  task automatic check_drained_reads(input realtime low_from, input realtime low_until, input realtime high_from,
+                                     input realtime high_until, input int least_low, input int least_high,
+                                     input string what);
+    int lows;
+    int highs;
+    bit reported;
+    lows = 0;
+    highs = 0;
+    reported = 1'b0;
+    foreach (status_times[index]) begin
+      if (status_times[index] >= low_from && status_times[index] < low_until) begin
+        lows++;
+        if (status_values[index][STATUS_DRAINED] !== 1'b0 && !reported) begin
+          fail($sformatf("%s: STATUS read entering at %0.2f ns reads %h, bit 3 low expected until %0.2f ns",
+                         what, status_times[index], status_values[index], low_until));
+          reported = 1'b1;
+        end
+      end
+      if (status_times[index] >= high_from && status_times[index] < high_until) begin
+        highs++;
+        if (status_values[index][STATUS_DRAINED] !== 1'b1 && !reported) begin
+          fail($sformatf("%s: STATUS read entering at %0.2f ns reads %h, bit 3 high expected from %0.2f ns",
+                         what, status_times[index], status_values[index], high_from));
+          reported = 1'b1;
+        end
+      end
+    end
+    $display("%s: %0d reads low, %0d reads high", what, lows, highs);
+    if (lows < least_low || highs < least_high)
+      fail($sformatf("%s: %0d reads in the low window and %0d in the high one, too few", what, lows, highs));
+  endtask
+
+  // the frame writer holds the last beats back; bit 3 rises only once the last one is taken
+  task automatic run_drained_pixlink(input string name);
+    realtime start;
+    drained_start(name);
+
+    // tile waiting at the pixel link, hold set behind it
+    ready_mode = READY_LOW;
+    send_case();
+    while (!pix_valid)
+      @(negedge clk);
+    set_hold();
+    wait_stopped();
+    start = $realtime;
+    status_start();
+    wait_clocks(DRAIN_STALL_CLOCKS);
+
+    // the last three beats then wait in the output register and the skid buffer
+    ready_stop_beat = TILE_BEATS - 3;
+    ready_mode = READY_HIGH;
+    wait_beat(TILE_BEATS - 3, 4 * TILE_BEATS);
+    wait_clocks(DRAIN_STALL_CLOCKS);
+    for (int left = 2; left > 0; left--) begin
+      ready_stop_beat = TILE_BEATS - left;
+      wait_beat(TILE_BEATS - left, 100);
+      wait_clocks(DRAIN_STEP_CLOCKS);
+    end
+    ready_stop_beat = -1;
+    wait_idle(100);
+    wait_ring_clocks(60);
+    status_stop();
+    check_drained_reads(start, last_beat_time, last_beat_time + DRAINED_LAG_NS, $realtime, 500, 20,
+                        "last beat held back");
+
+    release_hold();
+    send_case();
+    wait_idle(10000);
+  endtask
+
+  // a core reset under the hold; bit 3 returns only after the clear fill
+  task automatic run_drained_fill(input string name);
+    realtime start;
+    realtime reset_edge;
+    bit reset_seen;
+    drained_start(name);
+    send_case();
+    wait_idle(10000);
+    set_hold();
+    wait_stopped();
+    wait_drained("before the core reset");
+
+    start = $realtime;
+    status_start();
+    wait_ring_clocks(20);
+    core_reset(0, 1'b0);
+    reset_edge = core_reset_edge;
+    wait_seg_ready();
+    wait_ring_clocks(60);
+    status_stop();
+    check_drained_reads(0.0, 0.0, start, reset_edge, 0, 5, "ahead of the core reset");
+    check_drained_reads(reset_edge + RESET_SEEN_EDGES * period_ns + DRAINED_LAG_NS,
+                        fill_end_time - FILL_END_MARGIN * period_ns, fill_end_time + DRAINED_LAG_NS, $realtime,
+                        20, 10, "core reset and clear fill");
+    reset_seen = 1'b0;
+    foreach (status_values[index]) begin
+      reset_seen |= status_values[index][STATUS_RESET];
+      if (!status_values[index][STATUS_HOLD])
+        fail($sformatf("STATUS read %h in a core reset under the hold: hold lost", status_values[index]));
+    end
+    if (!reset_seen)
+      fail("no STATUS read saw the core in reset");
+
+    release_hold();
+    setup_case(1'b0);
+    send_case();
+    wait_idle(10000);
+  endtask
+
+  // STATUS read and CLEAR_COLOR write pairs back to back until bit 3 reads high
+  task automatic clear_when_drained(input logic [31:0] color, input string what);
+    logic [31:0] read_ids [$];
+    logic [31:0] write_ids [$];
+    logic [31:0] values [$];
+    logic [31:0] answers [$];
+    logic [31:0] id;
+    logic [31:0] header;
+    logic [31:0] data;
+    bit stop;
+    bit sent_all;
+    int first_high;
+    int taken;
+    stop = 1'b0;
+    sent_all = 1'b0;
+    first_high = -1;
+    fork
+      begin
+        while (!stop && read_ids.size() < PAIR_LIMIT) begin
+          ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, id);
+          read_ids.push_back(id);
+          ring_post(1'b1, NODE_TOP, TOP_CLEAR, color, 1'b0, id);
+          write_ids.push_back(id);
+          wait_ring_clocks(4);
+        end
+        sent_all = 1'b1;
+      end
+      begin
+        int pair;
+        pair = 0;
+        while (!sent_all || pair < read_ids.size()) begin
+          if (pair < read_ids.size()) begin
+            ring_wait(read_ids[pair], header, data);
+            values.push_back(data);
+            ring_wait(write_ids[pair], header, data);
+            answers.push_back(header);
+            if (first_high < 0 && values[pair][STATUS_DRAINED])
+              first_high = pair;
+            if (first_high >= 0)
+              stop = 1'b1;
+            pair++;
+          end else begin
+            @(negedge ring_clk);
+          end
+        end
+      end
+    join
+
+    taken = 0;
+    foreach (answers[pair])
+      if (answers[pair][TAKEN])
+        taken++;
+    if (first_high < 0) begin
+      fail($sformatf("%s: bit 3 did not read high in %0d pairs", what, read_ids.size()));
+    end else if (first_high > 0 && answers[first_high - 1][TAKEN] && !answers[first_high - 1][REFUSED]) begin
+      $display("%s: the write ahead of the first high read was taken, so the one behind it may meet its open handshake (%h)",
+               what, answers[first_high]);
+    end else if (answers[first_high][3:0] !== 4'b0001) begin
+      fail($sformatf("%s: CLEAR_COLOR write right behind the first STATUS read with bit 3 high (%h) answered %h",
+                     what, values[first_high], answers[first_high]));
+    end
+    $display("%s: bit 3 first high at pair %0d of %0d, %0d writes taken", what, first_high, read_ids.size(), taken);
+  endtask
+
+  // CLEAR_COLOR sent as bit 3 first reads high, after a fill and after a refill
+  task automatic run_drained_clear(input string name);
+    logic [31:0] id;
+    drained_start(name);
+    if (clear_word[0] == 0 || clear_word[0] == SECOND_COLOR)
+      fail($sformatf("case %s has clear color %h, which does not show the write", name, clear_word[0]));
+
+    // both copies to another color
+    set_hold();
+    wait_stopped();
+    ring_write_retry(NODE_TOP, TOP_CLEAR, SECOND_COLOR);
+    release_hold();
+    send_empty_tile(SECOND_COLOR);
+    wait_idle(10000);
+
+    // fill after a core reset under the hold; the core copy restarts at 0
+    set_hold();
+    wait_stopped();
+    // the pairs start once the ring side must see the reset, since until then bit 3 may read its old value
+    fork
+      core_reset(0, 1'b0);
+      begin
+        wait_ring_clocks(RESET_SEEN_EDGES);
+        clear_when_drained(clear_word[0], "after the clear fill");
+      end
+    join
+    ring_check_read(NODE_TOP, TOP_CLEAR, clear_word[0], "CLEAR_COLOR read after the fill");
+    release_hold();
+    send_case();
+    wait_idle(10000);
+
+    // refill after a release, with the hold set again at once
+    set_hold();
+    wait_stopped();
+    ring_write_retry(NODE_TOP, TOP_CLEAR, SECOND_COLOR);
+    ring_write_retry(NODE_TOP, TOP_CONTROL, 32'd0);
+    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd1, 1'b0, id);
+    clear_when_drained(clear_word[0], "after a refill");
+    expect_status(STATUS_HOLD, 1'b1, "hold set behind the refill not taken");
+    ring_check_read(NODE_TOP, TOP_CLEAR, clear_word[0], "CLEAR_COLOR read after the refill");
+    release_hold();
+    send_case();
+    wait_idle(10000);
+  endtask
+
+  // a release takes bit 3 low behind its data word; a refused one gives it back behind its header
+  task automatic run_drained_release(input string name);
+    logic [31:0] ahead_id;
+    logic [31:0] write_id;
+    logic [31:0] between_id;
+    logic [31:0] release_id;
+    logic [31:0] behind_ids [8];
+    logic [31:0] header;
+    logic [31:0] data;
+    realtime release_entered;
+    drained_start(name);
+    send_case();
+    wait_idle(10000);
+
+    // taken release
+    set_hold();
+    wait_stopped();
+    wait_drained("before the release");
+    ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, ahead_id);
+    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b0, release_id);
+    foreach (behind_ids[index])
+      ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, behind_ids[index]);
+    ring_check(ahead_id, 4'b0001, "STATUS read ahead of the release", data);
+    if (!data[STATUS_DRAINED])
+      fail($sformatf("STATUS read ahead of the release reads %h", data));
+    ring_check(release_id, 4'b0001, "release with bit 3 high", data);
+    foreach (behind_ids[index]) begin
+      ring_check(behind_ids[index], 4'b0001, "STATUS read behind the release", data);
+      if (data[STATUS_DRAINED])
+        fail($sformatf("STATUS read %0d behind the release reads %h", index, data));
+    end
+    send_case();
+    wait_idle(10000);
+
+    // refused behind an open lane handshake; bit 3 returns once its header has left the exit node
+    set_hold();
+    wait_stopped();
+    wait_drained("before the refused release");
+    ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, ahead_id);
+    ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 1'b0, write_id);
+    ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, between_id);
+    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b0, release_id);
+    status_start();
+    wait_ring_clocks(2 * RING_MIN_LATENCY);
+    status_stop();
+    ring_check(ahead_id, 4'b0001, "STATUS read ahead of the profile write", data);
+    if (!data[STATUS_DRAINED])
+      fail($sformatf("STATUS read ahead of the profile write reads %h", data));
+    ring_check(write_id, 4'b0001, "profile write with bit 3 high", data);
+    ring_wait(between_id, header, data);
+    if (!header[TAKEN] || !data[STATUS_DRAINED])
+      fail($sformatf("STATUS read behind a profile write taken with bit 3 high reads %h", data));
+    ring_wait(release_id, header, data);
+    if (!header[REFUSED] || header[TAKEN] || !header[BUSY])
+      fail($sformatf("release behind an open lane handshake answered %h", header));
+    release_entered = ring_entry_time(release_header_cycle);
+    check_drained_reads(release_entered + 2 * RING_PERIOD_NS, release_entered + (RELEASE_LOW_CYCLES + 1) * RING_PERIOD_NS,
+                        release_entered + RELEASE_HIGH_CYCLES * RING_PERIOD_NS, $realtime, 10, 10,
+                        "release refused behind a profile write");
+    release_hold();
+    send_case();
+    wait_idle(10000);
+
+    // CLEAR_COLOR taken with bit 3 high, then a release that is taken
+    set_hold();
+    wait_stopped();
+    wait_drained("before the CLEAR_COLOR write");
+    ring_post(1'b1, NODE_TOP, TOP_CLEAR, clear_word[0], 1'b0, write_id);
+    ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, between_id);
+    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b0, release_id);
+    status_start();
+    wait_ring_clocks(2 * RING_MIN_LATENCY);
+    status_stop();
+    ring_check(write_id, 4'b0001, "CLEAR_COLOR write with bit 3 high", data);
+    ring_check(between_id, 4'b0001, "STATUS read behind the CLEAR_COLOR write", data);
+    if (!data[STATUS_DRAINED])
+      fail($sformatf("STATUS read behind a CLEAR_COLOR write taken with bit 3 high reads %h", data));
+    ring_check(release_id, 4'b0001, "release behind the CLEAR_COLOR write", data);
+    release_entered = ring_entry_time(release_header_cycle);
+    check_drained_reads(release_entered + 2 * RING_PERIOD_NS, $realtime, 0.0, 0.0, 30, 0,
+                        "release taken behind a CLEAR_COLOR write");
+    send_case();
+    wait_idle(10000);
+  endtask
+
+  // each reset alone while a tile streams under the hold
+  task automatic run_drained_resets(input string name);
+    realtime start;
+    realtime reset_edge;
+    realtime ring_released;
+    bit reset_seen;
+    drained_start(name);
+
+    // core reset
+    ready_mode = READY_RANDOM;
+    ready_percent = 30;
+    send_case();
+    wait_beat(64, 4000);
+    set_hold();
+    wait_stopped();
+    start = $realtime;
+    status_start();
+    wait_clocks(200);
+    if (beat == 0)
+      fail("the tile ended before the core reset");
+    core_reset(0, 1'b0);
+    reset_edge = core_reset_edge;
+    ready_mode = READY_HIGH;
+    wait_seg_ready();
+    wait_ring_clocks(60);
+    status_stop();
+    check_drained_reads(start, fill_end_time - FILL_END_MARGIN * period_ns, fill_end_time + DRAINED_LAG_NS, $realtime,
+                        40, 10, "core reset while streaming under the hold");
+    reset_seen = 1'b0;
+    foreach (status_values[index]) begin
+      reset_seen |= status_values[index][STATUS_RESET];
+      if (!status_values[index][STATUS_HOLD])
+        fail($sformatf("STATUS read %h in a core reset under the hold: hold lost", status_values[index]));
+    end
+    if (!reset_seen)
+      fail("no STATUS read saw the core in reset");
+    release_hold();
+    setup_case(1'b0);
+    send_case();
+    wait_idle(10000);
+
+    // ring reset; the tile goes on and bit 3 stays low until a new hold
+    ready_mode = READY_RANDOM;
+    ready_percent = 30;
+    tiles_done = 0;
+    send_case();
+    wait_beat(64, 4000);
+    set_hold();
+    wait_stopped();
+    start = $realtime;
+    status_start();
+    wait_clocks(100);
+    if (beat == 0)
+      fail("the tile ended before the ring reset");
+    ring_reset(0, 1'b0);
+    ring_released = $realtime;
+    wait_idle(10000);
+    ready_mode = READY_HIGH;
+    if (tiles_done != 1)
+      fail($sformatf("%0d tiles streamed across the ring reset", tiles_done));
+    wait_clocks(BACK_END_CLOCKS);
+    status_stop();
+    check_drained_reads(start, $realtime, 0.0, 0.0, 200, 0, "ring reset while streaming under the hold");
+    foreach (status_times[index])
+      if (status_times[index] > ring_released && status_values[index][STATUS_HOLD])
+        fail($sformatf("STATUS read %h after the ring reset: hold kept", status_values[index]));
+    set_hold();
+    wait_stopped();
+    wait_drained("new hold after the ring reset");
+    setup_case(1'b0);
+    send_case();
+    wait_idle(10000);
+  endtask
+
+  // rst_n released a quarter ring cycle after a ring edge, so the read goes in at the next one
+  task automatic core_reset_read(input int extra_ring_cycles, output logic [31:0] id);
+    realtime shortest;
+    shortest = CORE_RESET_CLOCKS * period_ns;
+    if (shortest < (CORE_RESET_RING_PERIODS + extra_ring_cycles) * RING_PERIOD_NS)
+      shortest = (CORE_RESET_RING_PERIODS + extra_ring_cycles) * RING_PERIOD_NS;
+    while (core_low_edges < CORE_RESET_CLOCKS)
+      @(negedge clk);
+    if ($realtime - core_reset_time < shortest)
+      #(shortest - ($realtime - core_reset_time));
+    @(posedge ring_clk);
+    #(RING_PERIOD_NS / 4.0);
+    clear_core_edge();
+    rst_n = 1'b1;
+    ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, id);
+  endtask
+
+  // a STATUS read in the first ring cycle after each reset, with bit 3 high before it
+  task automatic run_drained_first(input string name);
+    logic [31:0] id;
+    logic [31:0] data;
+    string label;
+    drained_start(name);
+    send_case();
+    wait_idle(10000);
+
+    // core reset at its minimum length, then held two ring cycles longer
+    for (int longer = 0; longer < 2; longer++) begin
+      label = longer ? "core reset held longer" : "core reset at its minimum";
+      set_hold();
+      wait_stopped();
+      wait_drained(label);
+      core_reset_assert(1'b0);
+      core_reset_read(2 * longer, id);
+      ring_check(id, 4'b0001, {label, ": STATUS read in the first ring cycle"}, data);
+      if (!data[STATUS_HOLD] || (longer && data[STATUS_DRAINED]))
+        fail($sformatf("%s: STATUS read in the first ring cycle reads %h", label, data));
+      wait_seg_ready();
+      wait_drained({label, ": after the clear fill"});
+      release_hold();
+      setup_case(1'b0);
+      send_first_tile();
+      wait_idle(10000);
+    end
+
+    // ring reset alone and both resets, at their minimum lengths
+    for (int both = 0; both < 2; both++) begin
+      label = both ? "both resets" : "ring reset";
+      set_hold();
+      wait_stopped();
+      wait_drained(label);
+      if (both) begin
+        fork
+          core_reset(0, 1'b0);
+          ring_reset(0, 1'b0);
+        join
+      end else begin
+        ring_reset(0, 1'b0);
+      end
+      ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, id);
+      ring_check(id, 4'b0001, {label, ": STATUS read at the first edge that takes words"}, data);
+      if (ring_first_sent_edge != RING_FIRST_EDGE)
+        fail($sformatf("%s: STATUS read sent at ring edge %0d", label, ring_first_sent_edge));
+      if (data[STATUS_HOLD] || data[STATUS_DRAINED])
+        fail($sformatf("%s: STATUS read in the first ring cycle reads %h", label, data));
+      setup_case(1'b0);
+      send_first_tile();
+      wait_idle(10000);
+    end
+  endtask
+
   task automatic run_workload(input string name);
     real rate;
     longint span;
@@ -1799,16 +2510,7 @@
     $display("FIGURE %s %0.2f", figure, rate);
   endtask
 
-  initial begin : main_sequence
-    string test;
-    int seed;
-    test = "directed";
-    seed = 1;
-    void'($value$plusargs("test=%s", test));
-    if ($value$plusargs("seed=%d", seed))
-      void'($urandom(seed));
-    power_up();
-
+  task automatic run_test(input string test);
     if (test == "directed")
       run_directed();
     else if (test == "random")
@@ -1829,10 +2531,38 @@
       run_ring_align("random");
     else if (test == "workload_capsule" || test == "workload_quad")
       run_workload(test);
+    else if (test == "drained_pixlink")
+      run_drained_pixlink("capsule");
+    else if (test == "drained_fill")
+      run_drained_fill("capsule");
+    else if (test == "drained_clear")
+      run_drained_clear("capsule");
+    else if (test == "drained_release")
+      run_drained_release("capsule");
+    else if (test == "drained_resets")
+      run_drained_resets("capsule");
+    else if (test == "drained_first")
+      run_drained_first("capsule");
     else
       fail({"unknown test ", test});
+  endtask
+
+  initial begin : main_sequence
+    string test;
+    int seed;
+    test = "directed";
+    seed = 1;
+    void'($value$plusargs("test=%s", test));
+    if ($value$plusargs("seed=%d", seed))
+      void'($urandom(seed));
+    power_up();
+    run_test(test);
+    if ($value$plusargs("then=%s", test))
+      run_test(test);
 
     wait_clocks(50);
+    $display("STATUS reads %0d, bit 3 held low by a rule in %0d, required high in %0d", status_reads, status_held_low,
+             status_held_high);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0 && mismatches == 0) begin
       $display("BENCH PASS");
