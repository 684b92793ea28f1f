diff -ruN -x '*.orig' a/tb/rast_lane_tb.sv b/tb/rast_lane_tb.sv
--- a/tb/rast_lane_tb.sv
+++ b/tb/rast_lane_tb.sv
@@ -128,6 +128,7 @@
   // results
   int pending_cov [int];
   int pending_request [int];
+  string pending_label [int];
   int pending_new [int];
   int pending_issue [int];
   realtime request_time = 0.0;
@@ -143,8 +144,11 @@
   bit ring_checking = 1'b0;
   realtime reset_fall_ns = 0.0;
   realtime reset_rise_ns = 0.0;
+  realtime reset_release_ns = 0.0;
   int window_last_open = 0;
   int window_first_closed = 0;
+  int window_segments = 0;
+  int window_late [2] = '{0, 0};
 
   // profile reads around one write
   logic signed [15:0] read_breakpoint [16];
@@ -166,6 +170,11 @@
   always @(negedge rst_n) reset_fall_ns = $realtime;
   always @(posedge rst_n) reset_rise_ns = $realtime;
 
+  // the edge at which the lane's pin register takes rst_n high
+  always @(posedge clk) begin
+    if (rst_n && reset_release_ns < reset_rise_ns) reset_release_ns = $realtime;
+  end
+
   function automatic void finish_bench();
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -339,6 +348,10 @@
           check_timed();
         end else if (read_issue.exists(cycle)) begin
           check_read();
+        end else if (pending_label.exists(cycle)) begin
+          if (cov_valid !== 1'b1 || cov !== pending_cov[cycle][7:0])
+            fail($sformatf("%s: cov_valid %b, cov %0d, expected %0d", pending_label[cycle], cov_valid, cov, pending_cov[cycle]));
+          pending_label.delete(cycle);
         end else if (cov_valid !== 1'b1) begin
           fail($sformatf("%s request %0d: no result", case_name, pending_request[cycle]));
         end else if (cov !== pending_cov[cycle][7:0]) begin
@@ -808,12 +821,28 @@
     for (int offset = 0; offset < 40; offset++) interrupted_write(offset % PROFILE_WORDS, offset, -1);
     for (int offset = 0; offset < 10; offset++) interrupted_write((offset * 7) % PROFILE_WORDS, -1, offset);
     for (int offset = 0; offset < 6; offset++) interrupted_write((offset * 5) % PROFILE_WORDS, 4 * offset, offset);
+
+    // loaded profile, and the segments that a zero-length capsule can read
+    for (int segment = 0; segment < 16; segment++) begin
+      read_breakpoint[segment] = profile[2 * segment][15:0];
+      read_slope[segment] = profile[2 * segment][31:16];
+      read_value[segment] = profile[2 * segment + 1][15:0];
+    end
+    while (window_segments < 16 && read_breakpoint[window_segments] < 0) window_segments++;
+    if (window_segments == 0) begin
+      fail("core reset window: no profile segment below distance 0");
+      finish_bench();
+    end
     for (int delay = 0; delay < WINDOW_DELAYS; delay += 3) begin
       for (int odd = 0; odd < 2; odd++) core_reset_window(delay, odd[0]);
     end
     $display("core reset window: %0d probes in its last open cycle and %0d in its first closed one ahead of the reset",
              window_last_open, window_first_closed);
     if (window_last_open == 0 || window_first_closed == 0) fail("core reset window: an end of the window was never probed");
+    $display("core reset window: %0d writes taken with their data word after rst_n fell, %0d of them with the core side leaving reset",
+             window_late[0] + window_late[1], window_late[1]);
+    if (window_late[0] == 0) fail("core reset window: no write taken with its data word after rst_n fell and the core side in reset throughout");
+    if (window_late[1] == 0) fail("core reset window: no write taken with its data word after rst_n fell and the core side leaving reset");
     for (int delay = 0; delay <= HANDSHAKE_CYCLES; delay++) ring_reset_window(delay);
     wait_idle();
     run_requests(0, request_count, 0, -1);
@@ -1138,15 +1167,36 @@
   // the data word, like a handshake left alone, and within one clk period and three ring periods after
   // rst_n falls. A header that the lane captures before rst_n falls still finds a taken write's handshake
   // open up to the fifth cycle, since the node sees the reset only through its pin register and crossing.
+  // A taken write is made whatever the reset, and is checked through a request on its segment.
   task automatic core_reset_window(input int delay, input bit odd);
     logic [2:0] status;
     logic [31:0] header;
     logic [31:0] probe_header;
     logic [31:0] probe_data [WINDOW_PROBES];
     realtime captured [WINDOW_PROBES];
+    realtime data_ns;
     bit written;
+    bit core_leaves;
+    int last_open;
     int after;
-    int address = $urandom_range(31);
+    int old_cov;
+    int new_cov;
+    int due;
+    int address = $urandom_range(2 * window_segments - 1);
+    int segment = address / 2;
+
+    // a new value that a request on the segment tells from the loaded one
+    read_address = address;
+    read_word = profile[address][31:0] ^ (address % 2 == 0 ? 32'h8000_0000 : 32'h0000_8000);
+    read_distance = int'(read_breakpoint[segment]);
+    if (address % 2 == 0) begin
+      if (segment < 15 && read_breakpoint[segment + 1] < 0) read_distance += int'(read_breakpoint[segment + 1]);
+      read_distance /= 2;
+    end
+    old_cov = read_cov(1'b0, 1'b0);
+    new_cov = read_cov(1'b1, 1'b1);
+    if (old_cov == new_cov) fail($sformatf("write of address %0d gives no distinct result", address));
+
     header = ring_header(1, own_index(), address, 0);
     probe_header = ring_header(0, own_index(), $urandom_range(31), 0);
     foreach (probe_data[n]) probe_data[n] = $urandom;
@@ -1155,7 +1205,8 @@
     fork
       begin
         ring_drive(header);
-        ring_word(profile[address][31:0]);
+        ring_word(read_word);
+        data_ns = $realtime + RING_PERIOD_NS / 2.0;
         if (odd) ring_idle(1);
         foreach (probe_data[n]) begin
           ring_word(probe_header);
@@ -1169,24 +1220,45 @@
         core_reset(core_reset_cycles, 1'b0);
       end
     join
-    ring_answer(header, profile[address][31:0], status);
+    ring_answer(header, read_word, status);
     if (status[TAKEN] && status[REFUSED]) fail($sformatf("write around a core reset: status %03b", status));
     written = status[TAKEN];
+
+    // A taken write whose data word came after rst_n fell may still raise its request, which can keep
+    // busy past the reset bound. Headers up to the fifth cycle may see it if the core side can leave
+    // reset while it still takes the request as high, and only the first cycle's header otherwise. In
+    // reset the request falls at the start of the third cycle, the core side can take it as high up to
+    // the third clk edge after that, and its reset ends one edge after the pin register takes rst_n high.
+    core_leaves = reset_release_ns <= data_ns + 2 * RING_PERIOD_NS + 2 * clk_period_seen + 0.001;
+    last_open = !written || data_ns <= reset_fall_ns ? 0 : core_leaves ? HANDSHAKE_CYCLES : 1;
+    if (last_open > 0) window_late[core_leaves]++;
     foreach (probe_data[n]) begin
       after = 1 + 2 * n + odd;
       ring_answer(probe_header, probe_data[n], status);
       if (!status[TAKEN] || status[REFUSED]) fail($sformatf("read around a core reset: status %03b", status));
       if (after > HANDSHAKE_CYCLES && status[BUSY])
         fail($sformatf("busy %0d ring cycles after a write's data word, core reset %0d cycles in", after, delay));
-      if (captured[n] > reset_fall_ns + OTHER_CLOCK_CYCLES * RING_PERIOD_NS + period_ns && status[BUSY])
-        fail($sformatf("busy %0.1f ns after rst_n fell, %0d ring cycles after a write's data word", captured[n] - reset_fall_ns,
-                       after));
+      if (captured[n] > reset_fall_ns + OTHER_CLOCK_CYCLES * RING_PERIOD_NS + period_ns && status[BUSY] && after > last_open)
+        fail($sformatf("busy %0.1f ns after rst_n fell, %0d ring cycles after a write's data word, core reset %0d cycles in",
+                       captured[n] - reset_fall_ns, after, delay));
       if (written && after <= HANDSHAKE_CYCLES && captured[n] < reset_fall_ns && !status[BUSY])
         fail($sformatf("busy clear %0d ring cycles after a taken write's data word, %0.1f ns before rst_n fell", after,
                        reset_fall_ns - captured[n]));
       if (written && captured[n] < reset_fall_ns && after == HANDSHAKE_CYCLES) window_last_open++;
       if (written && captured[n] < reset_fall_ns && after == HANDSHAKE_CYCLES + 1) window_first_closed++;
     end
+
+    // the register as the write left it, then the loaded value again
+    wait_idle();
+    drain();
+    @(negedge clk);
+    due = cycle + CAPSULE_LATENCY;
+    drive_crafted(read_request($urandom_range(15), $urandom_range(7)), written ? new_cov : old_cov);
+    pending_label[due] = $sformatf("write of address %0d with taken %b, core reset %0d cycles in", address, written, delay);
+    @(negedge clk);
+    drive_idle();
+    drain();
+    write_register(own_index(), address, profile[address][31:0]);
   endtask
 
   // A ring reset of the minimum length with a handshake open leaves it closed, so a write in the
diff -ruN -x '*.orig' a/tb/rast_top_tb.sv b/tb/rast_top_tb.sv
--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -108,6 +108,29 @@
   localparam int REFUSAL_READS = 20;
   localparam int LATE_READS = 12;
 
+  // lane writes across a core reset
+  localparam logic [31:0] SHORT_RESET_OLD_VALUE = 32'h0000_8200;
+  localparam logic [31:0] LONG_RESET_VALUE = 32'h0000_4500;
+  localparam int LONG_RESET_GAP = 60;
+  localparam int LONG_RESET_START = 36;
+  localparam int LONG_RESET_RING_CYCLES = 100;
+  localparam logic [31:0] SHORT_RESET_VALUE = 32'h0000_4800;
+
+  // Lane 15 has the header at its ring input in cycle c + 32 and the data word in c + 33, and a fall of rst_n
+  // reaches its ring side five or six clk edges and two ring edges later. The fall is stepped across the ring
+  // cycle that puts that between the two words, and a little to either side.
+  localparam real SHORT_RESET_FIRST_NS = 115.0;
+  localparam real SHORT_RESET_STEP_NS = 1.0;
+  localparam int SHORT_RESET_TRIALS = 10;
+
+  // power-up with one word offered while ring_rst_n is low
+  localparam string POWER_UP_TEST = "power_up_word";
+  localparam real POWER_UP_RING_PHASE_NS = 3.9;
+  localparam real POWER_UP_CORE_NS = 12.0;
+  localparam real POWER_UP_RING_NS = 32.0;
+  localparam int POWER_UP_WORD_EDGE = 5;
+  localparam logic [31:0] POWER_UP_WORD = 32'h00ff_8040;
+
   typedef enum int {READY_HIGH, READY_RANDOM, READY_PULSE, READY_REACTIVE, READY_LOW} ready_mode_t;
 
   typedef struct packed {
@@ -181,8 +204,19 @@
     end
   end
 
+  real ring_phase_ns = RING_PHASE_NS;
+
+  function automatic bit power_up_case();
+    string name;
+    if ($value$plusargs("test=%s", name) && name == POWER_UP_TEST)
+      return 1'b1;
+    return $value$plusargs("then=%s", name) && name == POWER_UP_TEST;
+  endfunction
+
   initial begin : ring_clock
-    #(RING_PHASE_NS);
+    if (power_up_case())
+      ring_phase_ns = POWER_UP_RING_PHASE_NS;
+    #(ring_phase_ns);
     forever begin
       ring_clk = 1'b1;
       #(RING_PERIOD_NS / 2.0);
@@ -294,6 +328,7 @@
   bit ring_send_early = 1'b0;
   int ring_start_edge = RING_FIRST_EDGE;
   int ring_drop_edge = 0;
+  int ring_reset_word_edge = 0;
   logic [31:0] ring_drop_word = '0;
   bit ring_early_junk = 1'b0;
   int ring_first_sent_edge = 0;
@@ -548,7 +583,7 @@
 
   // a word offered at a falling ring edge is taken at the next rising one
   function automatic realtime ring_entry_time(longint sent_cycle);
-    return RING_PHASE_NS + RING_PERIOD_NS * sent_cycle;
+    return ring_phase_ns + RING_PERIOD_NS * sent_cycle;
   endfunction
 
   // a release is in flight from the cycle its data word passes the entry node until its header passes the exit node
@@ -708,6 +743,9 @@
       if (ring_drop_edge == 1) begin
         ring_in_valid <= 1'b1;
         ring_in_data <= ring_drop_word;
+      end else if (ring_reset_word_edge > 0) begin
+        ring_in_valid <= ring_low_edges == ring_reset_word_edge - 1;
+        ring_in_data <= ring_low_edges == ring_reset_word_edge - 1 ? POWER_UP_WORD : $urandom();
       end else begin
         ring_in_valid <= 1'($urandom_range(1));
         ring_in_data <= $urandom();
@@ -2865,6 +2903,173 @@
     end
   endtask
 
+  // a capsule along row 16 whose 60 px half-width covers the whole tile, in opaque white, ending the tile
+  task automatic send_probe_tile(input logic [7:0] coverage);
+    logic [255:0] record;
+    record = '0;
+    record[47:32] = 16'd2048;
+    record[95:80] = 16'd512;
+    record[167:144] = 24'd65536;
+    record[183:168] = 16'd32768;
+    record[189:184] = 6'd23;
+    record[205:190] = 16'd25294;
+    record[237:206] = 32'hffff_ffff;
+    record[245:242] = 4'd15;
+    record[251:249] = 3'd7;
+    record[254] = 1'b1;
+    expect_tile.push_back(-1);
+    expect_color.push_back({4{coverage}});
+    seg_queue.push_back(record[127:0]);
+    seg_queue.push_back(record[255:128]);
+  endtask
+
+  task automatic wait_stopped_out_of_reset();
+    logic [31:0] status;
+    for (int poll = 0; poll < 200; poll++) begin
+      ring_read(NODE_TOP, TOP_STATUS, status);
+      if (status[2:0] == 3'b101)
+        return;
+      wait_ring_clocks(4);
+    end
+    fail($sformatf("STATUS never read stopped and hold with the core out of reset (STATUS %h)", status));
+  endtask
+
+  // rising ring edge that takes the first word posted after this many words were sent
+  task automatic wait_header_sent(input int words_before, output realtime taken);
+    while (ring_sent_cycles.size() <= words_before)
+      @(negedge ring_clk);
+    taken = ring_entry_time(ring_sent_cycles[words_before]);
+  endtask
+
+  // keep a reset edge clear of the rising clk edges, here and after a fixed length
+  task automatic clear_core_edges(input realtime length);
+    realtime offset;
+    for (int nudge = 0; nudge < 20; nudge++) begin
+      offset = $realtime + length - last_clk_rise;
+      offset = offset - period_ns * $floor(offset / period_ns);
+      if (offset >= 0.02 && offset <= period_ns - 0.02 && $realtime - last_clk_rise >= 0.02
+          && $realtime - last_clk_rise <= period_ns - 0.02)
+        return;
+      #0.05;
+    end
+  endtask
+
+  task automatic probe_setup();
+    load_case("capsule");
+    wait_seg_ready();
+    set_hold();
+    wait_stopped_out_of_reset();
+    write_profile();
+  endtask
+
+  // a taken broadcast write whose data word passes every lane while the core is in reset
+  task automatic run_lane_write_long_reset();
+    logic [31:0] id;
+    logic [31:0] data;
+    realtime header_taken;
+    probe_setup();
+
+    ring_post_gap(1'b1, NODE_ALL, INSIDE_ADDRESS, LONG_RESET_VALUE, 1'b0, LONG_RESET_GAP, id);
+    wait_header_sent(ring_sent_cycles.size(), header_taken);
+    #(header_taken + LONG_RESET_START * RING_PERIOD_NS - RING_PERIOD_NS / 2.0 - $realtime);
+    clear_core_edges(0.0);
+    rst_n = 1'b0;
+    core_reset_time = $realtime;
+    wait_ring_clocks(LONG_RESET_RING_CYCLES);
+    core_reset_release(0, 1'b0);
+    ring_check(id, 4'b0001, "lane write with its data word in a core reset", data, LONG_RESET_GAP);
+
+    wait_seg_ready();
+    wait_stopped_out_of_reset();
+    release_hold();
+    send_probe_tile(LONG_RESET_VALUE[15:8]);
+    wait_idle(4000);
+  endtask
+
+  // A broadcast write with its data word right behind, cut by a core reset of the minimum length at steps across
+  // lane 15's header and data cycles. Each write must reach every lane, sent again if it was refused.
+  task automatic run_lane_write_short_reset();
+    logic [31:0] id;
+    logic [31:0] header;
+    logic [31:0] data;
+    realtime header_taken;
+    realtime offset;
+    int refused;
+    int taken;
+    refused = 0;
+    taken = 0;
+    probe_setup();
+    for (int trial = 0; trial < SHORT_RESET_TRIALS; trial++) begin
+      ring_write_retry(NODE_ALL, INSIDE_ADDRESS, SHORT_RESET_OLD_VALUE);
+      wait_idle(4000);
+      wait_ring_clocks(RING_WRITE_GAP);
+
+      // the write, then a reset of the minimum length
+      ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, SHORT_RESET_VALUE, 1'b0, id);
+      wait_header_sent(ring_sent_cycles.size(), header_taken);
+      #(header_taken + SHORT_RESET_FIRST_NS + trial * SHORT_RESET_STEP_NS - $realtime);
+      clear_core_edges(CORE_RESET_RING_PERIODS * RING_PERIOD_NS);
+      offset = $realtime - header_taken;
+      rst_n = 1'b0;
+      core_reset_time = $realtime;
+      #(CORE_RESET_RING_PERIODS * RING_PERIOD_NS);
+      rst_n = 1'b1;
+      ring_wait(id, header, data);
+      $display("core reset %0.2f ns after the header: lane write answered %h", offset, header);
+      if (header[BLOCKED] || header[BUSY] || !(header[TAKEN] || header[REFUSED]))
+        fail($sformatf("lane write cut by a core reset %0.2f ns after its header answered %h", offset, header));
+
+      wait_seg_ready();
+      wait_stopped_out_of_reset();
+      if (header[REFUSED]) begin
+        refused++;
+        ring_write_retry(NODE_ALL, INSIDE_ADDRESS, SHORT_RESET_VALUE);
+      end else begin
+        taken++;
+      end
+      ring_write_retry(NODE_TOP, TOP_CONTROL, 32'd0);
+
+      // the next hold is set once the probe streams, since the dispatcher is then past its path
+      send_probe_tile(SHORT_RESET_VALUE[15:8]);
+      if (trial < SHORT_RESET_TRIALS - 1) begin
+        while (beat == 0 && expect_tile.size() > 0)
+          @(negedge clk);
+        set_hold();
+        wait_stopped_out_of_reset();
+      end
+    end
+    wait_idle(4000);
+    if (refused == 0 || taken == 0)
+      fail($sformatf("core resets after the header: %0d writes refused and %0d taken, so the steps miss lane 15's cycles",
+                     refused, taken));
+  endtask
+
+  task automatic power_up_word();
+    $assertoff(0, dut);
+    ring_reset_word_edge = POWER_UP_WORD_EDGE;
+    fork
+      #(POWER_UP_CORE_NS) rst_n = 1'b1;
+      #(POWER_UP_RING_NS) ring_rst_n = 1'b1;
+    join
+    ring_reset_word_edge = 0;
+    $asserton(0, dut);
+  endtask
+
+  // the word offered in the ring reset leaves CLEAR_COLOR at 0 in both copies
+  task automatic run_power_up_word();
+    case_name = POWER_UP_TEST;
+    wait_seg_ready();
+    ring_check_read(NODE_TOP, TOP_CLEAR, 32'h0, "CLEAR_COLOR after a word offered in the ring reset");
+    send_empty_tile(32'h0);
+    send_empty_tile(32'h0);
+    wait_idle(4000);
+    set_hold();
+    wait_stopped_out_of_reset();
+    release_hold();
+    send_empty_tile(32'h0);
+    wait_idle(4000);
+  endtask
+
   task automatic run_workload(input string name);
     real rate;
     longint span;
@@ -2917,22 +3122,37 @@
       run_drained_resets("capsule");
     else if (test == "drained_first")
       run_drained_first("capsule");
+    else if (test == "lane_write_long_reset")
+      run_lane_write_long_reset();
+    else if (test == "lane_write_short_reset")
+      run_lane_write_short_reset();
     else
       fail({"unknown test ", test});
   endtask
 
   initial begin : main_sequence
     string test;
+    string then_test;
+    bit chained;
     int seed;
     test = "directed";
     seed = 1;
     void'($value$plusargs("test=%s", test));
+    chained = $value$plusargs("then=%s", then_test);
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
-    power_up();
-    run_test(test);
-    if ($value$plusargs("then=%s", test))
+
+    // the power-up case takes the place of the power-up, ahead of the test that it is chained to
+    if (power_up_case()) begin
+      power_up_word();
+      run_power_up_word();
+    end else begin
+      power_up();
+    end
+    if (test != POWER_UP_TEST)
       run_test(test);
+    if (chained && then_test != POWER_UP_TEST)
+      run_test(then_test);
 
     wait_clocks(50);
     $display("rst_n releases: %0d, seg_ready timed at edge %0d after %0d, %0d cut short by a new reset", releases,
