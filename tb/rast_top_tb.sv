module rast_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // minimum reset lengths
  localparam int CORE_RESET_CLOCKS = 8;
  localparam int CORE_RESET_RING_PERIODS = 3;
  localparam int RING_RESET_CLOCKS = 8;
  localparam int RING_RESET_CORE_PERIODS = 3;

  // port behaviour around resets
  localparam int PORT_RESET_EDGES = 4;
  localparam int RING_PORT_RESET_EDGES = 5;
  localparam int RING_FIRST_EDGE = 6;
  localparam int FILL_CYCLES = 256;
  localparam int RING_MIN_LATENCY = 34;

  // seg_ready rises at this rising edge with rst_n high, and in simulation never one later, as no flop resolves late
  localparam int READY_EDGE = 262;

  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 1.37;

  localparam int TILE_BEATS = 512;
  localparam int BEAT_DEPTH = 8192;
  localparam int TILE_DEPTH = 16 * TILE_BEATS;
  localparam int RING_ANSWER_CYCLES = 200;
  localparam int RING_WRITE_GAP = 10;
  localparam int RETRY_LIMIT = 40;

  // a write's handshake is open for this many ring cycles from the one after its data word
  localparam int HANDSHAKE_CYCLES = 5;

  // a CONTROL data word may trail its header by at most this many idle ring cycles
  localparam int CONTROL_GAP_LIMIT = 31;
  localparam int LONG_GAP = 300;
  localparam int ALIGN_EDGES = 8;

  // CLEAR_COLOR writes through a fill, the last posted well inside its 256 cycles
  localparam int FILL_WRITES = 6;
  localparam int FILL_WRITE_GAP = 6;
  localparam int FILL_REFUSED_FROM = 2;

  // a path longer than one segment-list bank keeps the dispatcher in mid-path while its end is held back
  localparam int LONG_PATH_RECORDS = 300;

  // a broadcast write reaches lane k 2k ring cycles after lane 0, so one reset cuts every lane at another phase
  localparam int SWEEP_CORE_CLOCKS = 90;
  localparam int SWEEP_CORE_STEPS = 9;
  localparam int SWEEP_RING_CYCLES = 20;
  localparam int SWEEP_RING_STEPS = 2;

  localparam int NODE_TOP = 16;
  localparam int NODE_ALL = 31;
  localparam int TOP_CONTROL = 0;
  localparam int TOP_CLEAR = 1;
  localparam int TOP_STATUS = 2;
  localparam int STATUS_STOPPED = 0;
  localparam int STATUS_RESET = 1;
  localparam int STATUS_HOLD = 2;
  localparam int TAKEN = 0;
  localparam int REFUSED = 1;
  localparam int BUSY = 2;
  localparam int BLOCKED = 3;

  // val[0] sets the coverage inside every stroke, so a wrong value there shows in every lane
  localparam int INSIDE_ADDRESS = 1;
  localparam logic [31:0] GARBAGE = 32'h0000_0000;
  localparam logic [31:0] GARBAGE_COLOR = 32'hff13_57c9;
  localparam logic [31:0] SECOND_COLOR = 32'h8020_4060;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_PULSE, READY_REACTIVE} ready_mode_t;

  typedef struct packed {
    logic [31:0] id;
    logic [31:0] header;
    logic [31:0] data;
    logic untaken;
  } ring_packet_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [127:0] seg_data = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic [127:0] pix_data;
  logic pix_last;

  // test_mode holds both reset synchronizers inactive, so the bench then treats the reset pins as idle
  logic core_reset_n_seen;
  logic ring_reset_n_seen;

  assign core_reset_n_seen = rst_n || test_mode;
  assign ring_reset_n_seen = ring_rst_n || test_mode;

  rast_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_last(pix_last)
  );

  // clocks
  real period_ns = 0.8889;
  real high_ns = 0.444;
  real low_ns = 0.445;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // case data
  logic [127:0] beats [BEAT_DEPTH];
  logic [127:0] tiles [TILE_DEPTH];
  logic [31:0] profile [32];
  logic [31:0] clear_word [1];
  logic [31:0] meta [8];
  string case_name = "";
  int beat_count = 0;
  int tile_count = 0;
  int blocks_per_record = 0;
  int case_kind = 0;

  // bench state
  int errors = 0;
  int mismatches = 0;
  int tile_mismatch_mark = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  realtime last_clk_rise = 0.0;
  realtime last_ring_rise = 0.0;
  bit core_armed = 1'b0;
  int releases = 0;
  int releases_timed = 0;
  int releases_cut = 0;
  bit core_flushed = 1'b0;
  bit ring_armed = 1'b0;
  realtime core_reset_time = 0.0;
  realtime ring_reset_time = 0.0;

  logic [127:0] seg_queue [$];
  bit seg_take = 1'b0;
  bit seg_drop = 1'b0;
  int seg_gap_percent = 0;
  int beats_taken = 0;
  int records_taken = 0;
  longint record_mark_cycle = 0;
  longint record_last_cycle = 0;

  int expect_tile [$];
  logic [31:0] expect_color [$];
  int beat = 0;
  int tiles_done = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int pulse_interval = 5;
  int ready_low_cycles = 0;
  int hold_low_beat = -1;
  bit reactive_seen = 1'b0;
  bit pix_waiting = 1'b0;
  logic [127:0] waiting_data = '0;
  logic waiting_last = 1'b0;

  logic [31:0] ring_tx [$];
  int ring_tx_wait [$];
  longint ring_sent_cycles [$];
  ring_packet_t ring_flight [$];
  ring_packet_t ring_answers [$];
  logic [31:0] ring_next_id = '0;
  longint ring_latency = 0;
  bit ring_half = 1'b0;
  logic [31:0] ring_first_word = '0;
  bit ring_send_early = 1'b0;
  int ring_start_edge = RING_FIRST_EDGE;
  int ring_drop_edge = 0;
  logic [31:0] ring_drop_word = '0;
  bit ring_early_junk = 1'b0;
  int ring_first_sent_edge = 0;
  bit noise_on = 1'b0;
  bit noise_writes = 1'b0;
  int noise_countdown = 0;

  function automatic void fail(string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // edges seen by the reset synchronizers
  always @(posedge clk) begin
    last_clk_rise = $realtime;
    if (!core_reset_n_seen) begin
      if (core_armed && core_high_edges > 0 && core_high_edges < READY_EDGE)
        releases_cut++;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_armed && core_high_edges == 1)
        releases++;
    end
  end

  always @(posedge ring_clk) begin
    last_ring_rise = $realtime;
    if (!ring_reset_n_seen) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end
  end

  function automatic bit choose_ready();
    if (ready_low_cycles > 0) begin
      ready_low_cycles--;
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_PULSE: return cycle % longint'(pulse_interval) == 0;
      READY_REACTIVE: return reactive_seen;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void check_beat();
    logic [127:0] expected;
    if (expect_tile[0] >= 0)
      expected = tiles[expect_tile[0] * TILE_BEATS + beat];
    else
      expected = {4{expect_color[0]}};
    if (pix_data !== expected) begin
      mismatches++;
      if (mismatches <= 8)
        $display("mismatch: case %s tile %0d beat %0d (row %0d, pixels %0d to %0d): got %h expected %h",
                 case_name, expect_tile[0], beat, beat / 16, 4 * (beat % 16), 4 * (beat % 16) + 3, pix_data, expected);
      if (mismatches == 1)
        fail("pixel mismatch");
    end
    if (pix_last !== (beat == TILE_BEATS - 1))
      fail($sformatf("pix_last is %0d on beat %0d", pix_last, beat));
    if (beat == hold_low_beat) begin
      ready_low_cycles = 1000;
      hold_low_beat = -1;
    end
    beat++;
    if (beat == TILE_BEATS) begin
      if (mismatches > tile_mismatch_mark)
        $display("case %s tile %0d: %0d beats mismatched", case_name, expect_tile[0], mismatches - tile_mismatch_mark);
      tile_mismatch_mark = mismatches;
      beat = 0;
      tiles_done++;
      void'(expect_tile.pop_front());
      void'(expect_color.pop_front());
    end
  endfunction

  // the bench samples and drives at falling edges, so every rising edge sees settled inputs
  always @(negedge clk) begin : core_side
    bit ready;
    bit next_valid;
    cycle++;

    // reset checks and flush
    if (!core_reset_n_seen && core_low_edges >= PORT_RESET_EDGES) begin
      if (seg_ready)
        fail("seg_ready high during core reset");
      if (pix_valid)
        fail("pix_valid high during core reset");
      if (!core_flushed) begin
        seg_queue.delete();
        expect_tile.delete();
        expect_color.delete();
        beat = 0;
        seg_take = 1'b0;
        seg_drop = 1'b1;
        core_flushed = 1'b1;
        core_armed = 1'b1;
      end
    end
    if (core_reset_n_seen)
      core_flushed = 1'b0;

    // seg_ready rise after each release; a new reset restarts the count, and test_mode leaves no release to count
    if (core_armed && core_high_edges > 0 && core_high_edges < READY_EDGE && seg_ready !== 1'b0)
      fail($sformatf("seg_ready high at rising edge %0d with rst_n high, rise expected at edge %0d", core_high_edges,
                     READY_EDGE));
    if (core_armed && core_high_edges == READY_EDGE) begin
      if (seg_ready !== 1'b1)
        fail($sformatf("seg_ready low at rising edge %0d with rst_n high, after the clear fill", READY_EDGE));
      releases_timed++;
    end

    // segment source
    if (seg_take) begin
      void'(seg_queue.pop_front());
      beats_taken++;
      if (beats_taken % 2 == 0) begin
        records_taken++;
        record_last_cycle = cycle;
        if (records_taken == 512)
          record_mark_cycle = cycle;
      end
    end
    if (seg_drop)
      next_valid = seg_queue.size() > 0;
    else if (seg_valid && !seg_take)
      next_valid = 1'b1;
    else
      next_valid = seg_queue.size() > 0 && $urandom_range(99) >= seg_gap_percent;
    seg_valid <= next_valid;
    seg_data <= next_valid ? seg_queue[0] : {$urandom(), $urandom(), $urandom(), $urandom()};
    seg_take = next_valid && seg_ready;
    seg_drop = 1'b0;

    // pixel sink
    if (pix_waiting && core_reset_n_seen) begin
      if (!pix_valid)
        fail("pix_valid dropped before its beat was taken");
      else if (pix_data !== waiting_data || pix_last !== waiting_last)
        fail("pix_data or pix_last changed before the beat was taken");
    end
    ready = choose_ready();
    pix_ready <= ready;
    if (core_armed && !(!core_reset_n_seen && core_low_edges >= PORT_RESET_EDGES) && pix_valid) begin
      if (expect_tile.size() == 0)
        fail("pix_valid offered with no tile expected");
      else if (ready)
        check_beat();
    end
    reactive_seen = pix_valid && !ready;
    pix_waiting = core_armed && core_reset_n_seen && pix_valid && !ready;
    waiting_data = pix_data;
    waiting_last = pix_last;
  end

  function automatic void check_answer(ring_packet_t sent, logic [31:0] header, logic [31:0] data);
    bit write;
    int node;
    int address;
    bit lane_node;
    bit addressed;
    write = sent.header[31];
    node = int'(sent.header[28:24]);
    address = int'(sent.header[23:16]);
    lane_node = node < 16 || node == NODE_ALL;
    addressed = (lane_node && address < 32) || (node == NODE_TOP && address <= TOP_STATUS);
    if (header[31:4] !== sent.header[31:4])
      fail($sformatf("ring answer %h to packet %h changed its header", header, sent.header));
    if (header[BLOCKED] && !(write && (lane_node || (node == NODE_TOP && address == TOP_CLEAR))))
      fail($sformatf("ring answer %h blocked a packet that is not a lane or CLEAR_COLOR write", header));
    if (header[BLOCKED] && header[TAKEN])
      fail($sformatf("ring answer %h took a blocked write", header));
    if (!write && header[REFUSED])
      fail($sformatf("ring answer %h refused a read", header));
    if (node != NODE_ALL && header[TAKEN] && header[REFUSED])
      fail($sformatf("ring answer %h is both taken and refused", header));
    if (!write && addressed && !header[TAKEN])
      fail($sformatf("ring answer %h left a read unanswered", header));
    if (!addressed && header[1:0] != 0)
      fail($sformatf("ring answer %h acted on an address or node that does not exist", header));
    if (write && node == NODE_TOP && address == TOP_STATUS && header[1:0] != 0)
      fail($sformatf("ring answer %h acted on a write to STATUS", header));
    if (!(node == NODE_TOP && !write && addressed) && data !== sent.data)
      fail($sformatf("ring answer to packet %h changed its data from %h to %h", sent.header, sent.data, data));
    if (node == NODE_TOP && !write && address == TOP_STATUS && data[31:3] != 0)
      fail($sformatf("STATUS read %h has reserved bits set", data));
    if (node == NODE_TOP && !write && address == TOP_CONTROL && data[31:1] != 0)
      fail($sformatf("CONTROL read %h has reserved bits set", data));
    if (sent.untaken && header[TAKEN])
      fail($sformatf("ring write %h %h was taken while it must be blocked or refused", sent.header, sent.data));
  endfunction

  always @(negedge ring_clk) begin : ring_side
    ring_packet_t sent;
    longint latency;
    ring_cycle++;
    if (!ring_reset_n_seen) begin
      if (ring_low_edges >= RING_PORT_RESET_EDGES) begin
        if (ring_out_valid)
          fail("ring_out_valid high during ring reset");
        ring_armed = 1'b1;
      end
      ring_tx.delete();
      ring_tx_wait.delete();
      ring_sent_cycles.delete();
      ring_flight.delete();
      ring_half = 1'b0;
      ring_first_sent_edge = 0;

      // junk during the reset, or the word for the first edge if the pin rises before the next one
      if (ring_drop_edge == 1) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_drop_word;
      end else begin
        ring_in_valid <= 1'($urandom_range(1));
        ring_in_data <= $urandom();
      end
    end else begin
      if (ring_armed && ring_out_valid) begin
        if (ring_flight.size() == 0 || ring_sent_cycles.size() == 0) begin
          fail($sformatf("ring word %h came out with no packet sent", ring_out_data));
        end else begin
          latency = ring_cycle - ring_sent_cycles.pop_front();
          if (ring_latency == 0 && latency < longint'(RING_MIN_LATENCY))
            fail($sformatf("ring word came out after %0d ring cycles", latency));
          else if (ring_latency == 0)
            ring_latency = latency;
          else if (latency != ring_latency)
            fail($sformatf("ring latency changed from %0d to %0d cycles", ring_latency, latency));
          if (!ring_half) begin
            ring_first_word = ring_out_data;
            ring_half = 1'b1;
          end else begin
            ring_half = 1'b0;
            sent = ring_flight.pop_front();
            check_answer(sent, ring_first_word, ring_out_data);
            ring_answers.push_back('{id: sent.id, header: ring_first_word, data: ring_out_data, untaken: 1'b0});
            if (ring_answers.size() > 64)
              void'(ring_answers.pop_front());
          end
        end
      end

      // hold words until the ring takes them; an early word is offered once and never counted
      if (ring_drop_edge > 0 && ring_high_edges == ring_drop_edge - 1) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_drop_word;
      end else if (ring_tx.size() > 0 && ring_tx_wait[0] > 0 && (ring_high_edges >= ring_start_edge - 1 || ring_send_early)) begin
        ring_tx_wait[0]--;
        ring_in_valid <= 1'b0;
        ring_in_data <= $urandom();
      end else if (ring_tx.size() > 0 && (ring_high_edges >= ring_start_edge - 1 || ring_send_early)) begin
        if (ring_first_sent_edge == 0)
          ring_first_sent_edge = ring_high_edges + 1;
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx.pop_front();
        void'(ring_tx_wait.pop_front());
        ring_sent_cycles.push_back(ring_cycle);
      end else if (ring_early_junk && ring_high_edges < RING_FIRST_EDGE - 1) begin
        ring_in_valid <= 1'($urandom_range(1));
        ring_in_data <= $urandom();
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= $urandom();
      end
    end
  end

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("error: watchdog expired after %0d ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // cases
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/top/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "tiles.hex"}, tiles);
    $readmemh({folder, "profile.hex"}, profile);
    $readmemh({folder, "clear.hex"}, clear_word);
    case_name = name;
    beat_count = int'(meta[0]);
    tile_count = int'(meta[1]);
    case_kind = int'(meta[3]);
    blocks_per_record = int'(meta[4]);
    if (beat_count <= 0 || beat_count % 2 != 0 || beat_count > BEAT_DEPTH)
      fail($sformatf("case %s has %0d beats", name, beat_count));
    if (tile_count <= 0 || tile_count * TILE_BEATS > TILE_DEPTH)
      fail($sformatf("case %s has %0d tiles", name, tile_count));
    $display("case %s: %0d records, %0d tiles, %0d evaluations", name, beat_count / 2, tile_count, meta[2]);
  endtask

  function automatic bit record_ends_path(int record);
    return beats[2 * record + 1][125] || beats[2 * record + 1][126];
  endfunction

  function automatic int tile_end_record(int record);
    while (record < beat_count / 2 - 1 && !beats[2 * record + 1][126])
      record++;
    return record;
  endfunction

  task automatic send_beats(input int first, input int last);
    for (int index = first; index < last; index++)
      seg_queue.push_back(beats[index]);
  endtask

  task automatic expect_tiles(input int first, input int count);
    for (int tile = first; tile < first + count; tile++) begin
      expect_tile.push_back(tile);
      expect_color.push_back('0);
    end
  endtask

  task automatic send_case();
    beats_taken = 0;
    records_taken = 0;
    expect_tiles(0, tile_count);
    send_beats(0, beat_count);
  endtask

  task automatic send_first_tile();
    expect_tiles(0, 1);
    send_beats(0, 2 * tile_end_record(0) + 2);
  endtask

  // a marker that ends its tile streams the buffer as it stands
  task automatic send_empty_tile(input logic [31:0] color);
    logic [255:0] record;
    record = '0;
    record[241:238] = 4'd1;
    record[253] = 1'b1;
    record[254] = 1'b1;
    expect_tile.push_back(-1);
    expect_color.push_back(color);
    seg_queue.push_back(record[127:0]);
    seg_queue.push_back(record[255:128]);
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_clocks(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (seg_queue.size() > 0 || seg_valid || expect_tile.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out: %0d beats unsent and %0d tiles outstanding (beat %0d) after %0d cycles",
                       seg_queue.size(), expect_tile.size(), beat, limit));
        return;
      end
    end
  endtask

  task automatic wait_seg_ready();
    int waited;
    waited = 0;
    while (!seg_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * FILL_CYCLES + 100) begin
        fail("time-out waiting for seg_ready after the clear fill");
        return;
      end
    end
  endtask

  // register ring; gap is the number of idle ring cycles between header and data
  task automatic ring_post_gap(input bit write, input int node, input int address, input logic [31:0] data,
                               input bit untaken, input int gap, output logic [31:0] id);
    logic [31:0] header;
    header = {write, 2'b00, 5'(node), 8'(address), 16'h0000};
    id = ring_next_id;
    ring_next_id++;
    ring_flight.push_back('{id: id, header: header, data: data, untaken: untaken});
    ring_tx.push_back(header);
    ring_tx_wait.push_back(0);
    ring_tx.push_back(data);
    ring_tx_wait.push_back(gap);
  endtask

  task automatic ring_post(input bit write, input int node, input int address, input logic [31:0] data,
                           input bit untaken, output logic [31:0] id);
    ring_post_gap(write, node, address, data, untaken, 0, id);
  endtask

  // a packet whose header follows the previous word after this many idle ring cycles
  task automatic ring_post_after(input bit write, input int node, input int address, input logic [31:0] data,
                                 input bit untaken, input int idle, output logic [31:0] id);
    ring_post_gap(write, node, address, data, untaken, 0, id);
    ring_tx_wait[ring_tx_wait.size() - 2] = idle;
  endtask

  task automatic ring_wait(input logic [31:0] id, output logic [31:0] header, output logic [31:0] data,
                           input int extra_cycles = 0);
    ring_packet_t answer;
    header = '0;
    data = '0;
    for (int waited = 0; waited <= RING_ANSWER_CYCLES + extra_cycles; waited++) begin
      while (ring_answers.size() > 0) begin
        answer = ring_answers.pop_front();
        if (answer.id == id) begin
          header = answer.header;
          data = answer.data;
          return;
        end
      end
      @(negedge ring_clk);
    end
    fail($sformatf("time-out waiting for the ring answer to packet %0d", id));
  endtask

  // exact status bits of an answer
  task automatic ring_check(input logic [31:0] id, input logic [3:0] bits, input string what,
                            output logic [31:0] data, input int extra_cycles = 0);
    logic [31:0] header;
    ring_wait(id, header, data, extra_cycles);
    if (header[3:0] !== bits)
      fail($sformatf("%s answered %h, status bits %b expected", what, header, bits));
  endtask

  task automatic ring_check_read(input int node, input int address, input logic [31:0] expected, input string what);
    logic [31:0] id;
    logic [31:0] data;
    ring_post(1'b0, node, address, $urandom(), 1'b0, id);
    ring_check(id, 4'b0001, what, data);
    if (node == NODE_TOP && data !== expected)
      fail($sformatf("%s reads %h, %h expected", what, data, expected));
  endtask

  task automatic ring_check_write(input int node, input int address, input logic [31:0] value, input logic [3:0] bits,
                                  input string what);
    logic [31:0] id;
    logic [31:0] data;
    ring_post(1'b1, node, address, value, !bits[TAKEN], id);
    ring_check(id, bits, what, data);
  endtask

  task automatic ring_write(input int node, input int address, input logic [31:0] data, output logic [31:0] header);
    logic [31:0] id;
    logic [31:0] answer;
    ring_post(1'b1, node, address, data, 1'b0, id);
    ring_wait(id, header, answer);
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] data);
    logic [31:0] id;
    logic [31:0] header;
    ring_post(1'b0, node, address, '0, 1'b0, id);
    ring_wait(id, header, data);
  endtask

  // write until taken
  task automatic ring_write_retry(input int node, input int address, input logic [31:0] data, input bit may_block = 1'b0);
    logic [31:0] header;
    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      ring_write(node, address, data, header);
      if (header[BLOCKED] && !may_block) begin
        fail($sformatf("write of %h to node %0d address %0d blocked under the hold", data, node, address));
        return;
      end
      if (header[TAKEN] && !header[REFUSED])
        return;
      wait_ring_clocks(RING_WRITE_GAP);
    end
    fail($sformatf("write of %h to node %0d address %0d not taken in %0d tries", data, node, address, RETRY_LIMIT));
  endtask

  task automatic expect_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    ring_read(NODE_TOP, TOP_STATUS, status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS reads %h: %s", status, what));
  endtask

  task automatic set_hold();
    logic [31:0] header;
    ring_write(NODE_TOP, TOP_CONTROL, 32'd1, header);
    if (!header[TAKEN] || header[REFUSED])
      fail($sformatf("setting the render hold answered %h", header));
  endtask

  task automatic wait_stopped();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(NODE_TOP, TOP_STATUS, status);
      if (status[STATUS_STOPPED] && status[STATUS_HOLD])
        return;
      wait_ring_clocks(4);
    end
    fail($sformatf("dispatcher never reported stopped under the hold (STATUS %h)", status));
  endtask

  task automatic release_hold();
    ring_write_retry(NODE_TOP, TOP_CONTROL, 32'd0);
    expect_status(STATUS_HOLD, 1'b0, "hold still set after its release was taken");
  endtask

  // spaced profile writes
  task automatic write_profile();
    logic [31:0] ids [32];
    logic [31:0] header;
    logic [31:0] data;
    bit again [32];
    for (int address = 0; address < 32; address++) begin
      ring_post(1'b1, NODE_ALL, address, profile[address], 1'b0, ids[address]);
      wait_ring_clocks(RING_WRITE_GAP);
    end
    for (int address = 0; address < 32; address++) begin
      ring_wait(ids[address], header, data);
      if (header[BLOCKED])
        fail($sformatf("profile write %0d blocked under the hold", address));
      again[address] = !header[TAKEN] || header[REFUSED];
    end
    for (int address = 0; address < 32; address++)
      if (again[address])
        ring_write_retry(NODE_ALL, address, profile[address]);
  endtask

  task automatic setup_case(input bit with_profile);
    logic [31:0] value;
    wait_seg_ready();
    set_hold();
    wait_stopped();
    if (with_profile)
      write_profile();
    ring_write_retry(NODE_TOP, TOP_CLEAR, clear_word[0]);
    ring_read(NODE_TOP, TOP_CLEAR, value);
    if (value !== clear_word[0])
      fail($sformatf("CLEAR_COLOR reads %h after writing %h", value, clear_word[0]));
    release_hold();
  endtask

  task automatic noise_stop();
    noise_on = 1'b0;
    noise_writes = 1'b0;
    wait_ring_clocks(RING_ANSWER_CYCLES / 2);
  endtask

  // ring traffic without effect
  initial begin : ring_noise
    logic [31:0] id;
    int choice;
    forever begin
      @(negedge ring_clk);
      if (noise_on && ring_reset_n_seen && ring_armed) begin
        if (noise_countdown > 0) begin
          noise_countdown--;
        end else begin
          noise_countdown = $urandom_range(40, 6);
          choice = $urandom_range(noise_writes ? 9 : 4);
          case (choice)
            0: ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, id);
            1: ring_post(1'b0, NODE_TOP, $urandom_range(255), $urandom(), 1'b0, id);
            2: ring_post(1'b0, $urandom_range(15), $urandom_range(255), $urandom(), 1'b0, id);
            3: ring_post(1'b0, NODE_ALL, $urandom_range(31), $urandom(), 1'b0, id);
            4: ring_post(1'b0, $urandom_range(30, 17), $urandom_range(255), $urandom(), 1'b0, id);
            5: ring_post(1'b1, NODE_ALL, $urandom_range(31), $urandom(), 1'b1, id);
            6: ring_post(1'b1, $urandom_range(15), $urandom_range(255), $urandom(), 1'b1, id);
            7: ring_post(1'b1, NODE_TOP, TOP_CLEAR, $urandom(), 1'b1, id);
            8: ring_post(1'b1, NODE_TOP, $urandom_range(255, TOP_STATUS), $urandom(), 1'b1, id);
            default: ring_post(1'b1, $urandom_range(30, 17), $urandom_range(255), $urandom(), 1'b1, id);
          endcase
        end
      end
    end
  end

  // resets; a random edge is kept off the rising clock edges so the bench counts what the synchronizers see
  task automatic clear_core_edge();
    if ($realtime - last_clk_rise < 0.02 || $realtime - last_clk_rise > period_ns - 0.02)
      #0.05;
  endtask

  task automatic clear_ring_edge();
    if ($realtime - last_ring_rise < 0.02 || $realtime - last_ring_rise > RING_PERIOD_NS - 0.02)
      #0.05;
  endtask

  task automatic core_reset_assert(input bit at_random);
    if (at_random) begin
      #($urandom_range(999) * period_ns / 1000.0);
      clear_core_edge();
    end else begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    core_reset_time = $realtime;
  endtask

  // at_random releases at a random time just past the minimum, else a quarter cycle after a rising edge
  task automatic core_reset_release(input int extra_clocks, input bit at_random);
    realtime shortest;
    shortest = (CORE_RESET_CLOCKS + extra_clocks) * period_ns;
    if (shortest < CORE_RESET_RING_PERIODS * RING_PERIOD_NS)
      shortest = CORE_RESET_RING_PERIODS * RING_PERIOD_NS;
    while (core_low_edges < CORE_RESET_CLOCKS + extra_clocks)
      @(negedge clk);
    if ($realtime - core_reset_time < shortest)
      #(shortest - ($realtime - core_reset_time));
    if (at_random) begin
      #($urandom_range(999) * period_ns / 1000.0);
      clear_core_edge();
    end else begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert(input bit at_random);
    if (at_random) begin
      #($urandom_range(999) * RING_PERIOD_NS / 1000.0);
      clear_ring_edge();
    end else begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b0;
    ring_reset_time = $realtime;
  endtask

  task automatic ring_reset_release(input int extra_clocks, input bit at_random);
    realtime shortest;
    shortest = (RING_RESET_CLOCKS + extra_clocks) * RING_PERIOD_NS;
    if (shortest < RING_RESET_CORE_PERIODS * period_ns)
      shortest = RING_RESET_CORE_PERIODS * period_ns;
    while (ring_low_edges < RING_RESET_CLOCKS + extra_clocks)
      @(negedge ring_clk);
    if ($realtime - ring_reset_time < shortest)
      #(shortest - ($realtime - ring_reset_time));
    if (at_random) begin
      #($urandom_range(999) * RING_PERIOD_NS / 1000.0);
      clear_ring_edge();
    end else begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS / 4.0);
    end
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int extra_clocks, input bit at_random);
    core_reset_assert(at_random);
    core_reset_release(extra_clocks, at_random);
  endtask

  task automatic ring_reset(input int extra_clocks, input bit at_random);
    ring_reset_assert(at_random);
    ring_reset_release(extra_clocks, at_random);
  endtask

  task automatic both_resets(input bit at_random);
    fork
      core_reset(0, at_random);
      ring_reset(0, at_random);
    join
  endtask

  // the design's own assertions wait for the first resets, since a gate-level run starts from any state
  task automatic power_up();
    $assertoff(0, dut);
    fork
      core_reset_release(2 * CORE_RESET_CLOCKS, 1'b0);
      ring_reset_release(RING_RESET_CLOCKS, 1'b0);
    join
    $asserton(0, dut);
  endtask

  // runs
  task automatic run_directed();
    string names [9];
    names = '{"capsule", "quadratic", "quad_then_path_end", "adjacent_blocks", "vertical_pair",
              "ramp_edges", "marker_path_end", "several_paths", "two_tiles"};
    foreach (names[index]) begin
      if (index % 3 == 1)
        core_reset(8, 1'b0);
      else if (index % 3 == 2)
        both_resets(1'b0);
      load_case(names[index]);
      setup_case(1'b1);
      send_case();
      wait_idle(10000 + 2000 * tile_count + 8 * beat_count);
    end
  endtask

  task automatic run_sweep(input string name);
    load_case(name);
    setup_case(1'b1);
    send_case();
    wait_idle(10000 + 2000 * tile_count + 8 * beat_count);
  endtask

  task automatic run_random(input string name);
    load_case(name);
    setup_case(1'b1);
    seg_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    noise_on = 1'b1;
    noise_writes = 1'b1;
    send_case();
    wait_idle(20000 + 3000 * tile_count + 8 * beat_count);
    noise_stop();
  endtask

  task automatic run_pixlink(input string name);
    int limit;
    load_case(name);
    setup_case(1'b1);
    limit = 10000 + 8000 * tile_count + 8 * beat_count;

    // random ready
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_case();
    wait_idle(limit);

    // single-cycle pulses
    ready_mode = READY_PULSE;
    pulse_interval = 7;
    send_case();
    wait_idle(limit);

    // held low for 1,000 cycles in mid-tile
    ready_mode = READY_HIGH;
    hold_low_beat = 100;
    send_case();
    wait_idle(limit);

    // ready raised only after valid is seen
    ready_mode = READY_REACTIVE;
    send_case();
    wait_idle(limit);
    ready_mode = READY_HIGH;
  endtask

  task automatic run_reset_core(input string name);
    logic [31:0] id;
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] fill_ids [FILL_WRITES];
    int limit;
    load_case(name);
    setup_case(1'b1);
    limit = 10000 + 2000 * tile_count + 8 * beat_count;
    send_case();
    wait_idle(limit);

    // reset in mid-path
    set_hold();
    wait_stopped();
    ring_write_retry(NODE_ALL, INSIDE_ADDRESS, GARBAGE);
    release_hold();
    beats_taken = 0;
    send_beats(0, beat_count - 2);
    while (beats_taken < beat_count / 2)
      @(negedge clk);
    wait_clocks(12);
    core_reset_assert(1'b0);
    set_hold();
    expect_status(STATUS_RESET, 1'b1, "core reset not reported");
    send_empty_tile(32'h0);
    send_empty_tile(32'h0);
    core_reset_release(8, 1'b0);

    // every port in the first cycle after the reset
    // val[0] writes are blocked or refused until the ring sees the core out of reset, then must not be lost
    ring_write_retry(NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 1'b1);
    wait_seg_ready();
    wait_stopped();
    release_hold();
    wait_idle(6000);
    expect_status(STATUS_RESET, 1'b0, "core still in reset after the fill");

    // profile kept, clear color rewritten
    setup_case(1'b0);
    send_case();
    wait_idle(limit);

    // reset at stream beat 200
    tiles_done = 0;
    send_case();
    while (tiles_done == 0 && beat < 200)
      @(negedge clk);
    core_reset_assert(1'b0);
    set_hold();
    send_empty_tile(32'h0);
    send_empty_tile(32'h0);
    core_reset_release(8, 1'b0);

    // CLEAR_COLOR writes from the first cycle on, all through the fill
    // once the hold and the stop are seen again the fill itself refuses them
    for (int n = 0; n < FILL_WRITES; n++) begin
      if (n > 0)
        wait_ring_clocks(FILL_WRITE_GAP);
      if (seg_ready)
        fail("seg_ready rose before the fill writes were sent");
      ring_post(1'b1, NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, 1'b1, fill_ids[n]);
    end
    for (int n = 0; n < FILL_WRITES; n++) begin
      ring_wait(fill_ids[n], header, data);
      if (!header[REFUSED] && !header[BLOCKED])
        fail($sformatf("CLEAR_COLOR write %0d during the fill answered %h", n, header));
      if (n >= FILL_REFUSED_FROM && (!header[REFUSED] || header[BLOCKED]))
        fail($sformatf("CLEAR_COLOR write %0d under the hold during the fill answered %h, not refused", n, header));
    end
    ring_read(NODE_TOP, TOP_CLEAR, data);
    if (data !== clear_word[0])
      fail($sformatf("CLEAR_COLOR reads %h after writes during the fill", data));
    wait_seg_ready();
    wait_stopped();
    release_hold();
    wait_idle(6000);

    setup_case(1'b0);
    send_case();
    wait_idle(limit);
  endtask

  task automatic run_reset_ring(input string name);
    logic [31:0] id;
    int limit;
    load_case(name);
    setup_case(1'b1);
    limit = 10000 + 3000 * tile_count + 8 * beat_count;

    // reset in mid-traffic, twice
    noise_on = 1'b1;
    noise_writes = 1'b1;
    send_case();
    while (beats_taken < beat_count / 3)
      @(negedge clk);
    ring_reset(4, 1'b0);
    while (expect_tile.size() > tile_count / 2 && expect_tile.size() > 1)
      @(negedge clk);
    ring_reset(0, 1'b1);
    wait_idle(limit);
    noise_stop();

    // ring reset clears the hold
    set_hold();
    wait_stopped();
    tiles_done = 0;
    send_case();
    wait_clocks(2000);
    if (tiles_done != 0 || beat != 0)
      fail("a tile streamed under the hold");
    ring_reset(4, 1'b0);
    expect_status(STATUS_HOLD, 1'b0, "hold survived the ring reset");
    wait_idle(limit);

    // reset during profile writes
    set_hold();
    wait_stopped();
    for (int address = 0; address < 12; address++) begin
      ring_post(1'b1, NODE_ALL, address, GARBAGE, 1'b0, id);
      wait_ring_clocks(address % 4 + 2);
    end
    ring_reset_assert(1'b0);

    // a packet in the first two cycles is dropped and a read at the sixth edge is answered
    ring_send_early = 1'b1;
    ring_reset_release(4, 1'b0);
    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd1, 1'b0, id);
    wait_ring_clocks(3);
    ring_send_early = 1'b0;
    ring_flight.delete();
    ring_sent_cycles.delete();
    expect_status(STATUS_HOLD, 1'b0, "hold set by a packet sent before the ring took words");

    setup_case(1'b1);
    send_case();
    wait_idle(limit);
  endtask

  task automatic recover(input bit core_was_reset);
    if (core_was_reset)
      wait_seg_ready();
    set_hold();
    wait_stopped();
    ring_write_retry(NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS]);
    ring_write_retry(NODE_TOP, TOP_CLEAR, clear_word[0]);
    release_hold();
    send_first_tile();
    wait_idle(10000);
  endtask

  // cut transfers; the CLEAR_COLOR write reaches the top from before the reset to after it
  task automatic cut_transfers(input int kind, input int step);
    logic [31:0] id;
    set_hold();
    wait_stopped();
    ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, GARBAGE, 1'b0, id);
    if (kind == 0) begin
      fork
        begin
          wait_ring_clocks(SWEEP_RING_CYCLES + 1 - 2 * step);
          ring_post(1'b1, NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, 1'b0, id);
        end
        begin
          wait_clocks(SWEEP_CORE_CLOCKS + step);
          core_reset(0, 1'b0);
        end
      join
    end else begin
      wait_ring_clocks(SWEEP_RING_CYCLES + step);
      if (kind == 1)
        ring_reset(0, 1'b0);
      else
        both_resets(1'b0);
    end

    // clear color back to 0
    if (kind != 1) begin
      wait_seg_ready();
      set_hold();
      wait_stopped();
      release_hold();
      send_empty_tile(32'h0);
      wait_idle(4000);
    end
    recover(1'b0);
  endtask

  task automatic run_reset_min(input string name);
    int cut;
    load_case(name);
    setup_case(1'b1);
    send_first_tile();
    wait_idle(10000);

    // random start, each reset kind
    for (int kind = 0; kind < 3; kind++) begin
      seg_gap_percent = $urandom_range(50);
      ready_mode = READY_RANDOM;
      ready_percent = $urandom_range(90, 20);
      noise_on = 1'b1;
      noise_writes = 1'b1;
      for (int repeat_case = 0; repeat_case < 3; repeat_case++)
        send_case();
      wait_clocks($urandom_range(1200, 20));
      if (kind == 0) begin
        core_reset(0, 1'b1);
      end else if (kind == 1) begin
        ring_reset(0, 1'b1);
      end else begin
        fork
          core_reset(0, 1'b1);
          begin
            #($urandom_range(3000) * 0.001);
            ring_reset(0, 1'b1);
          end
        join
      end
      if (kind == 1)
        wait_idle(20000);
      noise_stop();
      seg_gap_percent = 0;
      ready_mode = READY_HIGH;
      recover(kind != 1);
    end

    // a new reset inside the clear fill, at a random edge and as late as the release's phase allows before edge 262
    for (int late = 0; late < 2; late++) begin
      cut = releases_cut;
      core_reset(0, 1'b1);
      wait_clocks(late ? READY_EDGE - 2 : $urandom_range(READY_EDGE - 2, 2));
      core_reset(0, 1'b1);
      if (releases_cut != cut + 1)
        fail("the second reset did not fall inside the clear fill");
      recover(1'b1);
    end

    // every cycle of a transfer
    for (int step = 0; step < SWEEP_CORE_STEPS; step++)
      cut_transfers(0, step);
    for (int step = 0; step < SWEEP_RING_STEPS; step++)
      cut_transfers(1, step);
    for (int step = 0; step < SWEEP_RING_STEPS; step++)
      cut_transfers(2, step);

    run_test_mode_resets();
  endtask

  task automatic run_ring(input string long_name, input string name);
    logic [31:0] id;
    logic [31:0] second_id;
    logic [31:0] third_id;
    logic [31:0] header;
    logic [31:0] data;
    int path_end;
    int limit;

    // mid-path writes blocked
    load_case(long_name);
    setup_case(1'b1);
    if (beat_count < 2 * (LONG_PATH_RECORDS + 8) || record_ends_path(LONG_PATH_RECORDS))
      fail($sformatf("case %s has no path longer than %0d records", long_name, LONG_PATH_RECORDS));
    beats_taken = 0;
    records_taken = 0;
    expect_tiles(0, tile_count);
    send_beats(0, 2 * (LONG_PATH_RECORDS + 8));
    while (records_taken < LONG_PATH_RECORDS)
      @(negedge clk);
    for (int write = 0; write < 6; write++) begin
      wait_ring_clocks($urandom_range(30, 1));
      ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, GARBAGE, 1'b1, id);
      ring_post(1'b1, write, INSIDE_ADDRESS, GARBAGE, 1'b1, id);
    end
    ring_post(1'b1, NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, 1'b1, id);
    ring_wait(id, header, data);
    set_hold();
    expect_status(STATUS_STOPPED, 1'b0, "stopped in mid-path");
    ring_check_write(NODE_TOP, TOP_CONTROL, 32'd1, 4'b0001, "hold set again in mid-path");
    ring_check_read(NODE_TOP, TOP_STATUS, 32'd4, "STATUS after the hold was set again in mid-path");
    for (int write = 0; write < 4; write++) begin
      wait_ring_clocks($urandom_range(30, 1));
      ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS + 2 * write, GARBAGE, 1'b1, id);
    end
    ring_post(1'b1, NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, 1'b1, id);
    ring_wait(id, header, data);
    send_beats(2 * (LONG_PATH_RECORDS + 8), beat_count);
    wait_stopped();
    release_hold();
    wait_idle(20000 + 4 * beat_count);

    load_case(name);
    setup_case(1'b1);
    limit = 10000 + 2000 * tile_count + 8 * beat_count;
    path_end = 0;
    while (!record_ends_path(path_end))
      path_end++;

    // clear color mid-stream, hold clear
    tiles_done = 0;
    send_case();
    while (tiles_done == 0 && beat < 100)
      @(negedge clk);
    ring_post(1'b1, NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, 1'b1, id);
    ring_wait(id, header, data);
    wait_idle(limit);

    // clear color mid-stream under the hold
    tiles_done = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    send_case();
    while (tiles_done == 0 && beat < 50)
      @(negedge clk);
    set_hold();
    wait_stopped();
    ring_write_retry(NODE_TOP, TOP_CLEAR, SECOND_COLOR);
    if (tiles_done != 0)
      fail("the stream ended before CLEAR_COLOR was written");
    ready_mode = READY_HIGH;
    release_hold();
    send_empty_tile(SECOND_COLOR);
    wait_idle(limit);

    // clear color over a composited path
    set_hold();
    wait_stopped();
    ring_write_retry(NODE_TOP, TOP_CLEAR, clear_word[0]);
    release_hold();
    expect_tiles(0, tile_count);
    send_beats(0, 2 * path_end + 2);
    wait_clocks(1500);
    set_hold();
    wait_stopped();
    ring_write_retry(NODE_TOP, TOP_CLEAR, SECOND_COLOR);
    release_hold();
    send_beats(2 * path_end + 2, beat_count);
    send_empty_tile(SECOND_COLOR);
    wait_idle(limit);
    set_hold();
    wait_stopped();
    ring_write_retry(NODE_TOP, TOP_CLEAR, clear_word[0]);
    release_hold();

    // release behind a profile write
    set_hold();
    wait_stopped();
    ring_write_retry(NODE_ALL, INSIDE_ADDRESS, GARBAGE);
    ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 1'b0, id);
    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b0, second_id);
    ring_wait(id, header, data);
    if (!header[TAKEN] || header[REFUSED])
      fail($sformatf("profile write under the hold answered %h", header));
    ring_wait(second_id, header, data);
    if (!header[REFUSED] || header[TAKEN] || !header[BUSY])
      fail($sformatf("hold release behind an open lane handshake answered %h", header));
    expect_status(STATUS_HOLD, 1'b1, "hold released behind an open lane handshake");
    release_hold();
    send_case();
    wait_idle(limit);

    // CLEAR_COLOR write and hold set behind a release in flight
    set_hold();
    wait_stopped();
    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b0, id);
    ring_post(1'b1, NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, 1'b1, second_id);
    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd1, 1'b1, third_id);
    ring_wait(id, header, data);
    if (!header[TAKEN] || header[REFUSED])
      fail($sformatf("hold release answered %h", header));
    ring_wait(second_id, header, data);
    if (!header[REFUSED] || header[TAKEN] || header[BLOCKED])
      fail($sformatf("CLEAR_COLOR write behind a release in flight answered %h", header));
    ring_wait(third_id, header, data);
    if (!header[REFUSED] || header[TAKEN])
      fail($sformatf("hold set behind a release in flight answered %h", header));
    expect_status(STATUS_HOLD, 1'b0, "hold set behind a release in flight");
    ring_read(NODE_TOP, TOP_CLEAR, data);
    if (data !== clear_word[0])
      fail($sformatf("CLEAR_COLOR reads %h after a write behind a release", data));
    send_case();
    wait_idle(limit);

    hold_set_again();
    handshake_window(limit);

    // back-to-back packets
    ring_post(1'b0, NODE_TOP, TOP_STATUS, '0, 1'b0, id);
    ring_post(1'b0, 5, INSIDE_ADDRESS, 32'h5a5a_0001, 1'b0, id);
    ring_post(1'b0, NODE_TOP, TOP_CLEAR, '0, 1'b0, id);
    ring_post(1'b0, NODE_ALL, INSIDE_ADDRESS, 32'h5a5a_0002, 1'b0, id);
    ring_post(1'b0, NODE_TOP, TOP_CONTROL, '0, 1'b0, second_id);
    ring_wait(second_id, header, data);

    // consecutive writes to one node
    set_hold();
    wait_stopped();
    ring_write_retry(NODE_ALL, INSIDE_ADDRESS, GARBAGE);
    ring_write_retry(7, INSIDE_ADDRESS + 2, GARBAGE);
    ring_write_retry(NODE_TOP, TOP_CLEAR, GARBAGE_COLOR);
    ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 1'b0, id);
    ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, GARBAGE, 1'b0, second_id);
    ring_wait(id, header, data);
    if (!header[TAKEN] || header[REFUSED])
      fail($sformatf("first of two profile writes answered %h", header));
    ring_wait(second_id, header, data);
    if (header[TAKEN] || !header[REFUSED])
      fail($sformatf("second of two profile writes answered %h", header));
    ring_post(1'b1, 7, INSIDE_ADDRESS + 2, profile[INSIDE_ADDRESS + 2], 1'b0, id);
    ring_post(1'b1, 7, INSIDE_ADDRESS + 2, GARBAGE, 1'b0, second_id);
    ring_wait(id, header, data);
    if (!header[TAKEN] || header[REFUSED])
      fail($sformatf("first of two lane 7 writes answered %h", header));
    ring_wait(second_id, header, data);
    if (header[TAKEN] || !header[REFUSED])
      fail($sformatf("second of two lane 7 writes answered %h", header));
    ring_post(1'b1, NODE_TOP, TOP_CLEAR, clear_word[0], 1'b0, id);
    ring_post(1'b1, NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, 1'b0, second_id);
    ring_wait(id, header, data);
    if (!header[TAKEN] || header[REFUSED])
      fail($sformatf("first of two CLEAR_COLOR writes answered %h", header));
    ring_wait(second_id, header, data);
    if (header[TAKEN] || !header[REFUSED])
      fail($sformatf("second of two CLEAR_COLOR writes answered %h", header));
    ring_read(NODE_TOP, TOP_CLEAR, data);
    if (data !== clear_word[0])
      fail($sformatf("CLEAR_COLOR reads %h after a refused write", data));
    release_hold();
    send_case();
    wait_idle(limit);

    // writes during a core reset
    set_hold();
    wait_stopped();
    core_reset_assert(1'b0);
    expect_status(STATUS_RESET, 1'b1, "core reset not reported");
    ring_write(NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, header);
    if (header[TAKEN] || !(header[REFUSED] || header[BLOCKED]))
      fail($sformatf("CLEAR_COLOR write during the core reset answered %h", header));
    ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, GARBAGE, 1'b1, id);
    ring_post(1'b1, 3, INSIDE_ADDRESS, GARBAGE, 1'b1, id);
    ring_wait(id, header, data);
    if (header[TAKEN] || !(header[REFUSED] || header[BLOCKED]))
      fail($sformatf("lane write during the core reset answered %h", header));
    core_reset_release(8, 1'b0);
    wait_seg_ready();
    wait_stopped();
    ring_write_retry(NODE_TOP, TOP_CLEAR, clear_word[0]);
    release_hold();
    send_case();
    wait_idle(limit);

    run_control_gaps();
  endtask

  // a hold set while the hold is set is taken and changes nothing, and behind a release in flight it is refused
  task automatic hold_set_again();
    logic [31:0] id;
    logic [31:0] second_id;
    logic [31:0] third_id;
    logic [31:0] data;
    set_hold();
    wait_stopped();

    // stopped seen: the writes that it allows go on right behind
    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd1, 1'b0, id);
    ring_post(1'b1, NODE_TOP, TOP_CLEAR, clear_word[0], 1'b0, second_id);
    ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 1'b0, third_id);
    ring_check(id, 4'b0001, "hold set again with stopped seen", data);
    ring_check(second_id, 4'b0001, "CLEAR_COLOR write behind a second hold set", data);
    ring_check(third_id, 4'b0001, "lane write behind a second hold set", data);
    ring_check_read(NODE_TOP, TOP_STATUS, 32'd5, "STATUS after a second hold set");
    ring_check_read(NODE_TOP, TOP_CONTROL, 32'd1, "CONTROL after a second hold set");

    // a release refused for an open lane handshake, and a hold set right behind it
    ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 1'b0, id);
    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b1, second_id);
    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd1, 1'b1, third_id);
    ring_check(id, 4'b0001, "lane write ahead of a release", data);
    ring_check(second_id, 4'b0110, "release behind an open lane handshake", data);
    ring_check(third_id, 4'b0110, "hold set behind a refused release", data);
    ring_check_read(NODE_TOP, TOP_STATUS, 32'd5, "STATUS after a refused release and hold set");
    ring_check_write(NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 4'b0001, "lane write after a refused release");
    release_hold();
  endtask

  // The next write to a node whose header comes 5 or 6 ring cycles after a write's data word, and a
  // release as early as a lane handshake allows, with the case waiting to start on the new value.
  task automatic handshake_window(input int limit);
    logic [31:0] id;
    logic [31:0] second_id;
    logic [31:0] data;
    bit open;
    set_hold();
    wait_stopped();
    for (int gap = HANDSHAKE_CYCLES; gap <= HANDSHAKE_CYCLES + 1; gap++) begin
      open = gap <= HANDSHAKE_CYCLES;
      ring_post(1'b1, NODE_TOP, TOP_CLEAR, GARBAGE_COLOR, 1'b0, id);
      ring_post_after(1'b1, NODE_TOP, TOP_CLEAR, clear_word[0], open, gap - 1, second_id);
      ring_check(id, 4'b0001, "CLEAR_COLOR write ahead of another", data);
      ring_check(second_id, open ? 4'b0010 : 4'b0001,
                 $sformatf("CLEAR_COLOR write %0d ring cycles after another's data word", gap), data);
      if (open)
        ring_write_retry(NODE_TOP, TOP_CLEAR, clear_word[0]);
      ring_check_read(NODE_TOP, TOP_CLEAR, clear_word[0], "CLEAR_COLOR read after two writes");

      ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, GARBAGE, 1'b0, id);
      ring_post_after(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], open, gap - 1, second_id);
      ring_check(id, 4'b0001, "lane write ahead of another", data);
      ring_check(second_id, open ? 4'b0110 : 4'b0001,
                 $sformatf("lane write %0d ring cycles after another's data word", gap), data);
      if (open)
        ring_write_retry(NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS]);
    end

    for (int gap = HANDSHAKE_CYCLES; gap <= HANDSHAKE_CYCLES + 1; gap++) begin
      open = gap <= HANDSHAKE_CYCLES;
      ring_write_retry(NODE_ALL, INSIDE_ADDRESS, GARBAGE);
      wait_ring_clocks(RING_WRITE_GAP);
      if (!open)
        send_case();
      ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 1'b0, id);
      ring_post_after(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, open, gap - 1, second_id);
      ring_check(id, 4'b0001, "lane write ahead of a release", data);
      ring_check(second_id, open ? 4'b0110 : 4'b0001,
                 $sformatf("release %0d ring cycles after a lane write's data word", gap), data);
      expect_status(STATUS_HOLD, open, $sformatf("hold after a release %0d ring cycles behind a lane write", gap));
    end
    wait_idle(limit);
  endtask

  // ring reset alignment: one word offered at ring edge n after the release, from a random start
  task automatic align_case(input int kind, input int offer_edge);
    logic [31:0] id;
    logic [31:0] data;
    logic [31:0] first_ids [5];
    logic [31:0] drop_words [5];
    int profile_address;
    string label;
    label = $sformatf("%s reset, word at edge %0d", kind == 0 ? "ring" : "both", offer_edge);
    drop_words = '{{1'b1, 2'b00, 5'(NODE_TOP), 8'(TOP_CONTROL), 16'h0000},
                   {1'b1, 2'b00, 5'(NODE_ALL), 8'(INSIDE_ADDRESS), 16'h0000},
                   {1'b0, 2'b00, 5'(NODE_TOP), 8'(TOP_STATUS), 16'h0000},
                   {1'b1, 2'b00, 5'(NODE_TOP), 8'(TOP_CLEAR), 16'h0000},
                   $urandom()};

    // random start
    seg_gap_percent = $urandom_range(50);
    ready_mode = READY_RANDOM;
    ready_percent = $urandom_range(90, 20);
    noise_on = 1'b1;
    noise_writes = 1'b1;
    repeat ($urandom_range(2, 1))
      send_case();
    wait_clocks($urandom_range(1200, 20));
    if ($urandom_range(2) == 0) begin
      // hold set, profile writes of unchanged values in flight
      noise_writes = 1'b0;
      wait_ring_clocks(RING_ANSWER_CYCLES / 2);
      set_hold();
      wait_stopped();
      repeat ($urandom_range(6, 1)) begin
        profile_address = $urandom_range(31);
        ring_post(1'b1, $urandom_range(1) ? NODE_ALL : $urandom_range(15), profile_address, profile[profile_address],
                  1'b0, id);
        wait_ring_clocks($urandom_range(12, 1));
      end
    end

    // reset and the offered word
    ring_start_edge = offer_edge >= RING_FIRST_EDGE ? offer_edge : RING_FIRST_EDGE;
    ring_drop_edge = offer_edge < RING_FIRST_EDGE ? offer_edge : 0;
    ring_drop_word = drop_words[(offer_edge + kind) % 5];
    ring_early_junk = kind == 1;
    if (kind == 0) begin
      ring_reset_assert(1'b1);
      noise_on = 1'b0;
      ring_reset_release(0, 1'b1);
    end else begin
      fork
        core_reset(0, 1'b1);
        begin
          ring_reset_assert(1'b1);
          noise_on = 1'b0;
          ring_reset_release(0, 1'b1);
        end
      join
    end
    seg_gap_percent = 0;
    ready_mode = READY_HIGH;

    // first packets back to back, the first header at edge n or at the sixth edge
    ring_post(1'b0, NODE_TOP, TOP_CONTROL, $urandom(), 1'b0, first_ids[0]);
    ring_post(1'b0, NODE_TOP, TOP_CLEAR, $urandom(), 1'b0, first_ids[1]);
    ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, first_ids[2]);
    ring_post(1'b0, offer_edge % 16, INSIDE_ADDRESS, $urandom(), 1'b0, first_ids[3]);
    ring_post(1'b1, 20 + offer_edge, INSIDE_ADDRESS, $urandom(), 1'b1, first_ids[4]);
    ring_check(first_ids[0], 4'b0001, {label, ": CONTROL read"}, data);
    if (data !== 32'd0)
      fail($sformatf("%s: CONTROL reads %h", label, data));
    if (ring_first_sent_edge != ring_start_edge)
      fail($sformatf("%s: first header sent at edge %0d", label, ring_first_sent_edge));
    ring_check(first_ids[1], 4'b0001, {label, ": CLEAR_COLOR read"}, data);
    if (data !== 32'd0)
      fail($sformatf("%s: CLEAR_COLOR reads %h", label, data));
    ring_check(first_ids[2], 4'b0001, {label, ": STATUS read"}, data);
    if (data !== 32'd0)
      fail($sformatf("%s: STATUS reads %h", label, data));
    ring_check(first_ids[3], 4'b0001, {label, ": lane read"}, data);
    ring_check(first_ids[4], 4'b0000, {label, ": write to no node"}, data);
    ring_start_edge = RING_FIRST_EDGE;
    ring_drop_edge = 0;
    ring_early_junk = 1'b0;

    // every node under the hold
    ring_check_write(NODE_TOP, TOP_CONTROL, 32'd1, 4'b0001, {label, ": hold set"});
    ring_check_read(NODE_TOP, TOP_CONTROL, 32'd1, {label, ": CONTROL read under the hold"});
    wait_stopped();
    ring_check_write(NODE_ALL, INSIDE_ADDRESS, GARBAGE, 4'b0001, {label, ": broadcast write"});
    for (int lane = 0; lane < 16; lane++)
      ring_check_write(lane, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 4'b0001, $sformatf("%s: write to lane %0d", label, lane));
    ring_check_write(NODE_TOP, TOP_CLEAR, clear_word[0], 4'b0001, {label, ": CLEAR_COLOR write"});
    ring_check_read(NODE_TOP, TOP_CLEAR, clear_word[0], {label, ": CLEAR_COLOR read"});
    ring_check_write(NODE_TOP, TOP_CONTROL, 32'd0, 4'b0001, {label, ": hold release"});
    ring_check_read(NODE_TOP, TOP_CONTROL, 32'd0, {label, ": CONTROL read after the release"});
    expect_status(STATUS_HOLD, 1'b0, {label, ": hold still set after its release"});

    // rendering with every lane rewritten
    send_first_tile();
    wait_idle(20000 + 8 * beat_count);
  endtask

  task automatic run_ring_align(input string name);
    load_case(name);
    setup_case(1'b1);
    send_first_tile();
    wait_idle(10000);
    for (int offer_edge = 1; offer_edge <= ALIGN_EDGES; offer_edge++) begin
      align_case(0, offer_edge);
      align_case(1, offer_edge);
    end
  endtask

  // one CONTROL write with a gap, with or without packets around it
  task automatic control_gap(input bit set, input int gap, input bit neighbors, inout bit hold);
    logic [31:0] before_id;
    logic [31:0] id;
    logic [31:0] after_id;
    logic [31:0] data;
    logic [3:0] after_bits;
    bit taken;
    string label;
    taken = gap <= CONTROL_GAP_LIMIT;
    label = $sformatf("%s with %0d idle cycles", set ? "hold set" : "release", gap);
    if (neighbors)
      label = {label, " between packets"};

    if (neighbors)
      ring_post(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, before_id);
    ring_post_gap(1'b1, NODE_TOP, TOP_CONTROL, {31'($urandom()), set}, !taken, gap, id);

    // a lane write right behind is blocked while the hold is clear, stopped is not seen or a release is in flight
    if (neighbors) begin
      after_bits = !set && !taken ? 4'b0001 : 4'b1000;
      ring_post(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], !after_bits[TAKEN], after_id);
      ring_check(before_id, 4'b0001, {label, ": STATUS read ahead"}, data);
      if (data[STATUS_HOLD] !== hold)
        fail($sformatf("%s: STATUS read ahead of it reads %h", label, data));
    end
    ring_check(id, taken ? 4'b0001 : 4'b0010, label, data, gap);
    if (neighbors)
      ring_check(after_id, after_bits, {label, ": lane write behind"}, data, gap);
    if (taken)
      hold = set;
    ring_check_read(NODE_TOP, TOP_CONTROL, 32'(hold), {label, ": CONTROL read"});
    expect_status(STATUS_HOLD, hold, {label, ": hold state"});
  endtask

  task automatic run_control_gaps();
    int gaps [6];
    logic [31:0] id;
    logic [31:0] second_id;
    logic [31:0] third_id;
    logic [31:0] data;
    bit hold;
    gaps = '{0, CONTROL_GAP_LIMIT, CONTROL_GAP_LIMIT + 1, CONTROL_GAP_LIMIT + 2, LONG_GAP, 2 * LONG_GAP + 7};
    expect_status(STATUS_HOLD, 1'b0, "hold set before the gap cases");
    hold = 1'b0;
    foreach (gaps[index]) begin
      for (int neighbors = 0; neighbors < 2; neighbors++) begin
        // set with the hold clear
        control_gap(1'b1, gaps[index], neighbors[0], hold);
        if (!hold) begin
          // the next CONTROL writes are handled on their own
          ring_check_write(NODE_TOP, TOP_CONTROL, 32'd0, 4'b0001, "release after a refused hold set");
          expect_status(STATUS_HOLD, 1'b0, "hold set by a release after a refused hold set");
          ring_check_write(NODE_TOP, TOP_CONTROL, 32'd1, 4'b0001, "hold set after a refused hold set");
          hold = 1'b1;
        end
        wait_stopped();

        // release under the hold; ahead of a refused one the profile is spoilt, so the lane write behind it shows
        if (gaps[index] > CONTROL_GAP_LIMIT) begin
          ring_check_write(NODE_ALL, INSIDE_ADDRESS, GARBAGE, 4'b0001, "profile write ahead of a release");
          wait_ring_clocks(RING_WRITE_GAP);
        end
        control_gap(1'b0, gaps[index], neighbors[0], hold);
        if (hold) begin
          // the refused release must not pair with the next CONTROL write
          ring_check_write(NODE_TOP, TOP_CONTROL, 32'd1, 4'b0001, "hold set after a refused release");
          expect_status(STATUS_HOLD, 1'b1, "hold cleared by a hold set after a refused release");
          wait_stopped();
          ring_check_write(NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 4'b0001, "profile write after a refused release");
          wait_ring_clocks(RING_WRITE_GAP);
          ring_check_write(NODE_TOP, TOP_CONTROL, 32'd0, 4'b0001, "release sent again");
          hold = 1'b0;
          expect_status(STATUS_HOLD, 1'b0, "hold set after the release was sent again");
        end

        // rendering after the taken release
        send_first_tile();
        wait_idle(20000);
      end
    end

    // lane and CLEAR_COLOR writes and reads with long gaps
    set_hold();
    wait_stopped();
    ring_check_write(NODE_ALL, INSIDE_ADDRESS, GARBAGE, 4'b0001, "profile write ahead of a long gap");
    wait_ring_clocks(RING_WRITE_GAP);
    ring_post_gap(1'b1, NODE_ALL, INSIDE_ADDRESS, profile[INSIDE_ADDRESS], 1'b0, LONG_GAP, id);
    ring_check(id, 4'b0001, "profile write with a long gap", data, LONG_GAP);
    wait_ring_clocks(RING_WRITE_GAP);
    ring_post_gap(1'b1, NODE_TOP, TOP_CLEAR, SECOND_COLOR, 1'b0, LONG_GAP, id);
    ring_check(id, 4'b0001, "CLEAR_COLOR write with a long gap", data, LONG_GAP);
    ring_post_gap(1'b0, NODE_TOP, TOP_CLEAR, $urandom(), 1'b0, LONG_GAP, id);
    ring_check(id, 4'b0001, "CLEAR_COLOR read with a long gap", data, LONG_GAP);
    if (data !== SECOND_COLOR)
      fail($sformatf("CLEAR_COLOR reads %h after a write with a long gap", data));
    ring_post_gap(1'b0, NODE_TOP, TOP_STATUS, $urandom(), 1'b0, LONG_GAP, id);
    ring_check(id, 4'b0001, "STATUS read with a long gap", data, LONG_GAP);
    if (data[2:0] !== 3'b101)
      fail($sformatf("STATUS reads %h under the hold", data));

    // a release with a gap right behind a CLEAR_COLOR write
    ring_post(1'b1, NODE_TOP, TOP_CLEAR, clear_word[0], 1'b0, id);
    ring_post_gap(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b1, CONTROL_GAP_LIMIT + 1, second_id);
    ring_check(id, 4'b0001, "CLEAR_COLOR write ahead of a release", data);
    ring_check(second_id, 4'b0010, "release with a gap behind a CLEAR_COLOR write", data, CONTROL_GAP_LIMIT);
    expect_status(STATUS_HOLD, 1'b1, "hold cleared by a release with a gap");
    ring_check_read(NODE_TOP, TOP_CLEAR, clear_word[0], "CLEAR_COLOR read after a release with a gap");

    // a release right behind a refused one is handled on its own
    ring_post_gap(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b1, LONG_GAP, id);
    ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b0, second_id);
    ring_check(id, 4'b0010, "release with a long gap ahead of another", data, LONG_GAP);
    ring_check(second_id, 4'b0001, "release behind a refused one", data, LONG_GAP);
    expect_status(STATUS_HOLD, 1'b0, "hold set after the second release");

    // hold sets with a release right behind, each handled on its own
    for (int round = 0; round < 3; round++) begin
      ring_post_gap(1'b1, NODE_TOP, TOP_CONTROL, 32'd1, 1'b0, round == 1 ? CONTROL_GAP_LIMIT : 0, id);
      if (round == 2)
        ring_post(1'b1, NODE_TOP, TOP_CONTROL, 32'd1, 1'b0, third_id);
      ring_post_gap(1'b1, NODE_TOP, TOP_CONTROL, 32'd0, 1'b0, round == 1 ? CONTROL_GAP_LIMIT : 0, second_id);
      ring_check(id, 4'b0001, $sformatf("hold set %0d ahead of a release", round), data, CONTROL_GAP_LIMIT);
      if (round == 2)
        ring_check(third_id, 4'b0001, "second hold set ahead of a release", data);
      ring_check(second_id, 4'b0001, $sformatf("release %0d right behind a hold set", round), data, 2 * CONTROL_GAP_LIMIT);
      expect_status(STATUS_HOLD, 1'b0, $sformatf("hold set after release %0d right behind a hold set", round));
    end
    send_first_tile();
    wait_idle(20000);
  endtask

  // resets in mid-traffic under test_mode act nowhere
  task automatic run_test_mode_resets();
    setup_case(1'b0);
    @(negedge clk);
    test_mode = 1'b1;
    noise_on = 1'b1;
    noise_writes = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_case();
    send_case();
    wait_clocks($urandom_range(400, 100));

    // core reset held over a STATUS read
    core_reset_assert(1'b1);
    expect_status(STATUS_RESET, 1'b0, "core reset seen in test_mode");
    wait_clocks(CORE_RESET_CLOCKS);
    rst_n = 1'b1;
    wait_clocks($urandom_range(300, 50));

    // ring reset held over reads and a blocked write
    ring_reset_assert(1'b1);
    ring_check_read(NODE_TOP, TOP_CLEAR, clear_word[0], "CLEAR_COLOR read during a ring reset in test_mode");
    ring_check_read(NODE_TOP, TOP_CONTROL, 32'd0, "CONTROL read during a ring reset in test_mode");
    ring_check_write(NODE_ALL, INSIDE_ADDRESS, GARBAGE, 4'b1000, "lane write during a ring reset in test_mode");
    ring_rst_n = 1'b1;

    // both at their minimum lengths
    wait_clocks($urandom_range(300, 50));
    fork
      begin
        core_reset_assert(1'b1);
        #(CORE_RESET_RING_PERIODS * RING_PERIOD_NS);
        rst_n = 1'b1;
      end
      begin
        ring_reset_assert(1'b1);
        #(RING_RESET_CLOCKS * RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
    join
    wait_idle(30000);
    noise_stop();
    ring_check_read(NODE_TOP, TOP_STATUS, 32'd0, "STATUS read after resets in test_mode");
    ready_mode = READY_HIGH;
    @(negedge clk);
    test_mode = 1'b0;

    // back in func mode
    send_first_tile();
    wait_idle(10000);
  endtask

  task automatic run_workload(input string name);
    real rate;
    longint span;
    string figure;
    load_case(name);
    setup_case(1'b1);
    send_case();
    wait_idle(20000 + 4 * beat_count * (blocks_per_record + 1));
    span = record_last_cycle - record_mark_cycle;
    if (records_taken <= 512 || span <= 0 || blocks_per_record < 3) begin
      fail($sformatf("workload %s gives no rate: %0d records of %0d blocks", name, records_taken, blocks_per_record));
      return;
    end
    rate = 100.0 * (records_taken - 512) * blocks_per_record * (case_kind == 1 ? 3 : 1) / span;
    figure = case_kind == 1 ? "quadratic_rate_pct" : "capsule_rate_pct";
    $display("workload %s: %0d records after record 512 in %0d cycles", name, records_taken - 512, span);
    $display("FIGURE %s %0.2f", figure, rate);
  endtask

  initial begin : main_sequence
    string test;
    int seed;
    test = "directed";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    power_up();

    if (test == "directed")
      run_directed();
    else if (test == "random")
      run_random("random");
    else if (test == "lane_sweep")
      run_sweep("lane_sweep");
    else if (test == "pixlink")
      run_pixlink("two_tiles");
    else if (test == "reset_core")
      run_reset_core("several_paths");
    else if (test == "reset_ring")
      run_reset_ring("random");
    else if (test == "reset_min")
      run_reset_min("capsule");
    else if (test == "ring")
      run_ring("workload_capsule", "several_paths");
    else if (test == "ring_align")
      run_ring_align("random");
    else if (test == "workload_capsule" || test == "workload_quad")
      run_workload(test);
    else
      fail({"unknown test ", test});

    wait_clocks(50);
    $display("rst_n releases: %0d, seg_ready timed at edge %0d after %0d, %0d cut short by a new reset", releases,
             READY_EDGE, releases_timed, releases_cut);
    if (releases_timed + releases_cut != releases)
      fail("the run ended before seg_ready could be timed after the last rst_n release");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d pixel mismatches", errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
