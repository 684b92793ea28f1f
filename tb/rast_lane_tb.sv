`timescale 1ns / 1ps

module rast_lane_tb;

  localparam int CAPSULE_LATENCY = 28;
  localparam int QUAD_LATENCY = 49;
  localparam int THIRD_PASS_CYCLES = QUAD_LATENCY - CAPSULE_LATENCY;
  localparam int MAX_REQUESTS = 1024;
  localparam int PROFILE_WORDS = 32;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RING_RESET_CYCLES = 8;
  localparam int OWN_RESET_CYCLES = 8;
  localparam int OTHER_CLOCK_CYCLES = 3;
  localparam int NODE_TOP = 16;
  localparam int NODE_ALL = 31;
  localparam int STATUS_ADDRESS = 2;
  localparam int TAKEN = 0;
  localparam int REFUSED = 1;
  localparam int BUSY = 2;
  localparam int RING_REPLY_CYCLES = 24;
  localparam int IDLE_PROBES = 40;
  localparam int LONG_RESET_CYCLES = 48;
  localparam int RESET_PROBES = 8;
  localparam int WRITE_TAKEN_CYCLES = 9;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int MAX_ERRORS = 10;

  // profile register timing: the r2 stage selects segment j, and a write needs two synchronizer edges and one more
  localparam int SELECT_STAGE = 26;
  localparam int WRITE_EDGES = 2;
  localparam int TIMED_REQUESTS = 80;
  localparam int TIMED_DELTA = 256;

  // profile reads: a capsule request in cycle c compares the breakpoints in cycle c + 24 and reads its
  // segment in c + 25, and a write lands at the third clk edge after the ring side raises its request
  localparam int COMPARE_CYCLE = 24;
  localparam int SEGMENT_CYCLE = 25;
  localparam int WRITE_EDGE = 3;
  localparam int READ_WRITES = 4;
  localparam int READ_AFTER_CYCLES = 10;

  // a write's handshake is open for this many ring cycles from the one after its data word
  localparam int HANDSHAKE_CYCLES = 5;
  localparam int WINDOW_PROBES = 6;

  // the latest core resets fall after the probe in the sixth ring cycle, so both ends of the window are seen
  localparam int WINDOW_DELAYS = 45;

  real period_ns = 0.8889;
  string test_name = "random_a";
  string case_name = "";
  int core_reset_cycles;
  int errors = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] lane_x = 2'd0;
  logic [1:0] lane_y = 2'd0;
  logic eval_valid = 1'b0;
  logic eval_quad = 1'b0;
  logic [212:0] eval_data = '0;
  logic cov_valid;
  logic [7:0] cov;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [2:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  rast_lane dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .eval_valid(eval_valid),
    .eval_quad(eval_quad),
    .eval_data(eval_data),
    .cov_valid(cov_valid),
    .cov(cov),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(3'b000),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // the cycle that each rising edge begins
  realtime clk_rise_ns = 0.0;
  realtime clk_period_seen = 0.0;
  int rise_cycle = 0;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
    rise_cycle = cycle + 1;
  end

  // vectors
  logic [219:0] requests [MAX_REQUESTS];
  logic [8:0] expected [MAX_REQUESTS];
  logic [32:0] profile [PROFILE_WORDS];
  int request_count;

  // results
  int pending_cov [int];
  int pending_request [int];
  int pending_new [int];
  int pending_issue [int];
  realtime request_time = 0.0;
  bit request_watch = 1'b0;
  int first_sample = -1;
  bit new_seen = 1'b0;
  bit quad_issued [int];
  int phase_base = 0;
  bit checking = 1'b0;

  // ring
  logic [31:0] ring_words [$];
  bit ring_checking = 1'b0;
  realtime reset_fall_ns = 0.0;
  realtime reset_rise_ns = 0.0;
  int window_last_open = 0;
  int window_first_closed = 0;

  // profile reads around one write
  logic signed [15:0] read_breakpoint [16];
  logic signed [15:0] read_slope [16];
  logic [15:0] read_value [16];
  int read_address = 0;
  logic [31:0] read_word = '0;
  int read_distance = 0;
  int read_issue [int];
  bit read_quad [int];
  int read_target [int];
  realtime read_request_ns = 0.0;
  bit read_watch = 1'b0;
  int read_edges = 0;
  int write_cycle = -1;
  bit write_edge_close = 1'b0;
  int read_seen [2][2][3];

  always @(negedge rst_n) reset_fall_ns = $realtime;
  always @(posedge rst_n) reset_rise_ns = $realtime;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) finish_bench();
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_bench();
  end

  function automatic logic [212:0] random_data();
    logic [223:0] bits;
    for (int i = 0; i < 7; i++) bits[32 * i +: 32] = $urandom;
    return bits[212:0];
  endfunction

  function automatic int own_index();
    return int'({lane_y, lane_x});
  endfunction

  function automatic logic [31:0] ring_header(input bit write, input int node, input int address, input bit blocked);
    logic [31:0] header = '0;
    header[31] = write;
    header[28:24] = node[4:0];
    header[23:16] = address[7:0];
    header[3] = blocked;
    return header;
  endfunction

  task automatic load_case(input string name);
    string folder = {"tests/cases/lane/", name, "/"};
    int count = 0;
    for (int i = 0; i < MAX_REQUESTS; i++) begin
      requests[i] = {1'b1, 219'd0};
      expected[i] = 9'h100;
    end
    for (int i = 0; i < PROFILE_WORDS; i++) profile[i] = {1'b1, 32'd0};
    $readmemh({folder, "requests.hex"}, requests);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "profile.hex"}, profile);
    while (count < MAX_REQUESTS && !requests[count][219]) count++;
    request_count = 0;
    while (request_count < MAX_REQUESTS && !expected[request_count][8]) request_count++;
    if (request_count == 0 || request_count != count) fail($sformatf("%s: %0d requests, %0d results", name, count, request_count));
    for (int i = 0; i < PROFILE_WORDS; i++) begin
      if (profile[i][32]) fail($sformatf("%s: profile word %0d missing", name, i));
    end
    case_name = name;
  endtask

  // first clk edge that can sample a ring request raised at request_time
  always @(posedge clk) begin
    if (request_watch && first_sample < 0 && $realtime >= request_time - 0.001) first_sample = cycle + 1;
  end

  // A clk edge within 0.5 ps of the request edge may or may not capture it, so the write may then
  // land one edge earlier.
  always @(posedge clk) begin
    if (read_watch && write_cycle < 0) begin
      if ($realtime > read_request_ns + 0.0005) begin
        read_edges++;
        if (read_edges == WRITE_EDGE) write_cycle = cycle + 1;
      end else if ($realtime > read_request_ns - 0.0005) begin
        write_edge_close = 1'b1;
      end
    end
  end

  function automatic logic signed [15:0] read_bp(input int segment, input bit fresh);
    if (fresh && read_address == 2 * segment) return read_word[15:0];
    return read_breakpoint[segment];
  endfunction

  function automatic logic signed [15:0] read_slp(input int segment, input bit fresh);
    if (fresh && read_address == 2 * segment) return read_word[31:16];
    return read_slope[segment];
  endfunction

  function automatic logic [15:0] read_val(input int segment, input bit fresh);
    if (fresh && read_address == 2 * segment + 1) return read_word[15:0];
    return read_value[segment];
  endfunction

  // coverage with the segment chosen from one profile and its registers read from another
  function automatic int read_cov(input bit compare_new, input bit segment_new);
    int segment = 0;
    longint offset;
    longint delta;
    longint level;
    longint rounded;
    for (int j = 1; j < 16; j++) begin
      if (int'(read_bp(j, compare_new)) <= read_distance) segment = j;
    end
    offset = longint'(read_distance) - longint'(read_bp(segment, segment_new));
    delta = offset < 0 ? 0 : offset > 65535 ? 65535 : offset;
    level = longint'(read_val(segment, segment_new)) + ((longint'(read_slp(segment, segment_new)) * delta) >>> 6);
    rounded = (level + 128) >>> 8;
    return rounded < 0 ? 0 : rounded > 255 ? 255 : int'(rounded);
  endfunction

  function automatic void check_read();
    int issue = read_issue[cycle];
    bit quad = read_quad[cycle];
    int late = quad ? THIRD_PASS_CYCLES : 0;
    int old_cov;
    int mixed_cov;
    int new_cov;
    int wanted [2];
    int landed;
    string kinds [2] = '{"capsule", "quadratic"};
    read_distance = read_target[cycle];
    old_cov = read_cov(1'b0, 1'b0);
    mixed_cov = read_cov(1'b0, 1'b1);
    new_cov = read_cov(1'b1, 1'b1);
    for (int k = 0; k < 2; k++) begin
      landed = write_cycle < 0 ? -1 : write_cycle - k;
      wanted[k] = read_cov(landed >= 0 && issue + COMPARE_CYCLE + late >= landed,
                           landed >= 0 && issue + SEGMENT_CYCLE + late >= landed);
    end
    if (!write_edge_close) wanted[1] = wanted[0];
    if (cov_valid !== 1'b1) begin
      fail($sformatf("read request at cycle %0d: no result", issue));
    end else if (cov !== wanted[0][7:0] && cov !== wanted[1][7:0]) begin
      fail($sformatf("%s request at cycle %0d, write of address %0d landing at cycle %0d: cov %0d, expected %0d (old %0d, mixed %0d, new %0d)",
                     kinds[quad], issue, read_address, write_cycle, cov, wanted[0], old_cov, mixed_cov, new_cov));
    end else if (read_address >= 0) begin
      read_seen[quad][read_address % 2][cov == old_cov[7:0] ? 0 : cov == new_cov[7:0] ? 2 : 1]++;
    end
    read_issue.delete(cycle);
    read_quad.delete(cycle);
    read_target.delete(cycle);
  endfunction

  // A request around a profile write reads the old or the new value, and the old one while the
  // register cannot yet have been written.
  function automatic void check_timed();
    int issue = pending_issue[cycle];
    bit must_be_old = first_sample < 0 || issue + SELECT_STAGE <= first_sample + WRITE_EDGES;
    if (cov_valid !== 1'b1) begin
      fail($sformatf("timed request at cycle %0d: no result", issue));
    end else if (cov === pending_cov[cycle][7:0]) begin
      if (new_seen) fail($sformatf("timed request at cycle %0d: old value after the new one", issue));
    end else if (cov === pending_new[cycle][7:0]) begin
      if (must_be_old) fail($sformatf("timed request at cycle %0d: new value %0d cycles before the write can land (first sample at %0d)",
                                      issue, first_sample + WRITE_EDGES - issue - SELECT_STAGE + 1, first_sample));
      new_seen = 1'b1;
    end else begin
      fail($sformatf("timed request at cycle %0d: cov %0d, expected %0d or %0d", issue, cov, pending_cov[cycle], pending_new[cycle]));
    end
    pending_new.delete(cycle);
    pending_issue.delete(cycle);
  endfunction

  // result checker
  always @(negedge clk) begin
    if (checking) begin
      if (pending_cov.exists(cycle)) begin
        if (pending_new.exists(cycle)) begin
          check_timed();
        end else if (read_issue.exists(cycle)) begin
          check_read();
        end else if (cov_valid !== 1'b1) begin
          fail($sformatf("%s request %0d: no result", case_name, pending_request[cycle]));
        end else if (cov !== pending_cov[cycle][7:0]) begin
          fail($sformatf("%s request %0d: cov %0d, expected %0d", case_name, pending_request[cycle], cov, pending_cov[cycle]));
        end
        pending_cov.delete(cycle);
        pending_request.delete(cycle);
      end else if (cov_valid !== 1'b0) begin
        fail("cov_valid without a request");
      end
    end
  end

  // ring monitor
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if (ring_out_valid === 1'b1) ring_words.push_back(ring_out_data);
      else if (ring_out_valid !== 1'b0) fail("ring_out_valid unknown");
    end
  end

  // evaluation requests
  task automatic drive_idle();
    eval_valid = 1'b0;
    eval_quad = 1'($urandom);
    eval_data = random_data();
  endtask

  function automatic bit issue_allowed(input bit quad, input int issue);
    if (quad) return (issue - phase_base) % 3 == 0;
    return !quad_issued.exists(issue - THIRD_PASS_CYCLES);
  endfunction

  // A request is issued in the cycle in which eval_valid is high at the lane input. Its result
  // is due the latency later, which counts the lane's own input and output registers.
  task automatic drive_request(input int index);
    int issue = cycle;
    bit quad = requests[index][213];
    int due = issue + (quad ? QUAD_LATENCY : CAPSULE_LATENCY);
    eval_valid = 1'b1;
    eval_quad = quad;
    eval_data = requests[index][212:0];
    pending_cov[due] = int'(expected[index][7:0]);
    pending_request[due] = index;
    if (quad) quad_issued[issue] = 1'b1;
  endtask

  task automatic drain();
    int waited = 0;
    while (pending_cov.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > QUAD_LATENCY + 4) begin
        fail($sformatf("%0d results never checked", pending_cov.size()));
        pending_cov.delete();
        pending_request.delete();
      end
    end
  endtask

  // rst_n is low from this cycle on, so every request in flight is dropped and no result is due
  // in a later cycle. The lane registers rst_n at its pin, so its reset ends one cycle after the
  // pin rises. The task returns in the first cycle after that, in which a request must be taken.
  task automatic core_reset(input int length, input bit garbage);
    int dues [$];
    rst_n = 1'b0;
    foreach (pending_cov[due]) dues.push_back(due);
    foreach (dues[i]) begin
      if (dues[i] > cycle) begin
        pending_cov.delete(dues[i]);
        pending_request.delete(dues[i]);
      end
    end
    quad_issued.delete();
    for (int n = 0; n < length; n++) begin
      drive_idle();
      if (garbage) eval_valid = 1'($urandom);
      @(negedge clk);
    end
    rst_n = 1'b1;
    drive_idle();
    @(negedge clk);
    phase_base = cycle;
  endtask

  task automatic set_strap(input logic [3:0] index);
    drain();
    @(negedge clk);
    {lane_y, lane_x} = index;
    repeat (2) @(negedge clk);
  endtask

  task automatic run_requests(input int first, input int last, input int gap_percent, input int reset_at);
    int index = first;
    while (index < last) begin
      @(negedge clk);
      drive_idle();
      if (int'(requests[index][217:214]) != own_index()) begin
        set_strap(requests[index][217:214]);
      end else if (index == reset_at) begin
        core_reset(core_reset_cycles, 1'b1);
        drive_request(index);
        index++;
      end else if ($urandom_range(99) >= gap_percent && issue_allowed(requests[index][213], cycle)) begin
        drive_request(index);
        index++;
      end
    end
    @(negedge clk);
    drive_idle();
    drain();
  endtask

  // ring packets
  task automatic ring_drive(input logic [31:0] word);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  task automatic ring_word(input logic [31:0] word);
    @(negedge ring_clk);
    ring_drive(word);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
  endtask

  task automatic ring_send(input logic [31:0] header, input logic [31:0] data, input int gap);
    ring_word(header);
    ring_idle(gap);
    ring_word(data);
  endtask

  task automatic ring_receive(output logic [31:0] word);
    int waited = 0;
    word = '0;
    while (ring_words.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_REPLY_CYCLES) begin
        fail("ring packet did not return");
        return;
      end
    end
    word = ring_words.pop_front();
  endtask

  task automatic ring_answer(input logic [31:0] header, input logic [31:0] data, output logic [2:0] status);
    logic [31:0] returned_header;
    logic [31:0] returned_data;
    ring_receive(returned_header);
    ring_receive(returned_data);
    if (returned_header[31:3] !== header[31:3]) fail($sformatf("ring header %08h returned as %08h", header, returned_header));
    if (returned_data !== data) fail($sformatf("ring data %08h returned as %08h", data, returned_data));
    status = returned_header[2:0];
  endtask

  task automatic ring_transfer(input logic [31:0] header, input logic [31:0] data, input int gap, output logic [2:0] status);
    ring_send(header, data, gap);
    ring_idle(1);
    ring_answer(header, data, status);
  endtask

  task automatic expect_status(input logic [2:0] status, input logic [2:0] wanted, input string what);
    if (status !== wanted) fail($sformatf("%s: status busy/refused/taken %03b, expected %03b", what, status, wanted));
  endtask

  task automatic probe(output logic [2:0] status);
    ring_transfer(ring_header(0, NODE_TOP, STATUS_ADDRESS, 0), $urandom, 0, status);
    if (status[TAKEN] || status[REFUSED]) fail("lane answered a top register read");
  endtask

  task automatic wait_idle();
    logic [2:0] status;
    for (int n = 0; n < IDLE_PROBES; n++) begin
      probe(status);
      if (!status[BUSY]) return;
    end
    fail("ring handshake never closed");
  endtask

  task automatic write_register(input int node, input int address, input logic [31:0] value);
    logic [2:0] status;
    wait_idle();
    ring_transfer(ring_header(1, node, address, 0), value, $urandom_range(2), status);
    expect_status(status, 3'b001, $sformatf("write of address %0d", address));
  endtask

  task automatic load_profile(input int first);
    for (int address = first; address < PROFILE_WORDS; address++) begin
      write_register(address % 3 == 0 ? NODE_ALL : own_index(), address, profile[address][31:0]);
    end
    wait_idle();
  endtask

  task automatic untaken_write(input logic [31:0] header, input string what);
    logic [2:0] status;
    wait_idle();
    ring_transfer(header, $urandom, $urandom_range(1), status);
    if (status[TAKEN] || status[BUSY]) fail($sformatf("%s: status busy/refused/taken %03b", what, status));
    probe(status);
    if (status[BUSY]) fail($sformatf("%s opened a handshake", what));
  endtask

  // ring_rst_n is low from the next ring cycle on. Words already in the lane may leave in the
  // first two cycles and are dropped, later ones are errors. The lane registers ring_rst_n at
  // its pin, so the task returns in the first cycle after the registered reset ends, in which
  // a word must be taken as a header.
  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    for (int n = 1; n <= length; n++) begin
      @(negedge ring_clk);
      ring_in_data = $urandom;
      ring_in_valid = 1'($urandom);

      // after the monitor has taken this cycle's word
      #0.1;
      if (n > 2 && ring_words.size() != 0) fail("ring word during ring reset");
      ring_words.delete();
    end
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic start_resets();
    fork
      begin
        repeat (core_reset_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    ring_checking = 1'b1;
    phase_base = cycle;
  endtask

  function automatic int group_end(input int first);
    int index = first;
    while (index < request_count && requests[index][217:214] == requests[first][217:214]) index++;
    return index;
  endfunction

  task automatic start_case(input string name);
    load_case(name);
    set_strap(requests[0][217:214]);
    load_profile(0);
  endtask

  // runs
  task automatic run_vectors(input int gap_percent);
    start_case(test_name);
    run_requests(0, request_count, gap_percent, -1);
  endtask

  task automatic run_ring();
    logic [2:0] status [3];
    logic [31:0] headers [3];
    logic [31:0] data [3];
    int others [4] = '{0, 5, 7, 15};
    int outside [5] = '{32, 64, 128, 200, 255};

    start_case("random_a");
    set_strap(4'd6);

    // writes behind an open handshake are refused
    for (int round = 0; round < 2; round++) begin
      wait_idle();
      headers[0] = ring_header(1, own_index(), 5, 0);
      headers[1] = ring_header(1, round == 0 ? own_index() : NODE_ALL, 6 + round, 0);
      headers[2] = ring_header(0, NODE_TOP, STATUS_ADDRESS, 0);
      data[0] = profile[5][31:0];
      data[1] = $urandom;
      data[2] = $urandom;
      for (int i = 0; i < 3; i++) ring_send(headers[i], data[i], 0);
      ring_idle(1);
      for (int i = 0; i < 3; i++) ring_answer(headers[i], data[i], status[i]);
      expect_status(status[0], 3'b001, "first of two writes");
      expect_status(status[1], 3'b110, "write behind an open handshake");
      expect_status(status[2], 3'b100, "read behind an open handshake");
    end

    // packets that the lane must pass untaken
    foreach (others[i]) untaken_write(ring_header(1, others[i], $urandom_range(31), 0), "write to another lane");
    untaken_write(ring_header(1, own_index(), 3, 1), "blocked write");
    untaken_write(ring_header(1, NODE_ALL, 8, 1), "blocked broadcast write");
    untaken_write(ring_header(1, NODE_TOP, 1, 0), "write to the top");
    foreach (outside[i]) untaken_write(ring_header(1, own_index(), outside[i], 0), "write outside the profile");
    untaken_write(ring_header(0, 3, 4, 0), "read of another lane");
    untaken_write(ring_header(0, own_index(), 40, 0), "read outside the profile");

    handshake_window();

    // reads of own registers are answered, data unchanged
    wait_idle();
    headers[0] = ring_header(0, own_index(), 11, 0);
    ring_transfer(headers[0], 32'h5a5a_0f0f, 0, status[0]);
    expect_status(status[0], 3'b001, "read of a profile register");

    // header and data apart
    write_register(own_index(), 12, profile[12][31:0]);
    wait_idle();
    ring_transfer(ring_header(1, own_index(), 13, 0), profile[13][31:0], 4, status[0]);
    expect_status(status[0], 3'b001, "write with a gap");

    // profile untouched by every refused or passed packet
    wait_idle();
    run_requests(0, request_count, 0, -1);
  endtask

  task automatic run_reset_core();
    logic [2:0] status;

    start_case("random_a");
    run_requests(0, request_count / 2, 10, request_count / 4);

    // writes are refused while the core is in reset
    set_strap(requests[0][217:214]);
    wait_idle();
    @(negedge clk);
    fork
      core_reset(80, 1'b1);
      begin
        repeat (5) @(negedge ring_clk);
        ring_transfer(ring_header(1, own_index(), 9, 0), $urandom, 0, status);
        expect_status(status, 3'b010, "write during a core reset");
      end
    join
    drive_request(0);
    run_requests(1, request_count, 0, -1);
  endtask

  task automatic run_reset_ring();
    logic [2:0] status;
    bit ring_done = 1'b0;
    int first_group;

    // the straps stay put while ring packets are in the lane
    start_case("random_b");
    first_group = group_end(0);
    fork
      while (!ring_done) run_requests(0, first_group, 20, -1);
      begin
        repeat (10) @(negedge ring_clk);
        write_register(own_index(), 4, profile[4][31:0]);
        wait_idle();

        // reset between header and data, a full packet in the first cycle after
        ring_word(ring_header(1, own_index(), 10, 0));
        ring_reset(RING_RESET_CYCLES);
        ring_drive(ring_header(1, own_index(), 14, 0));
        ring_word(profile[14][31:0]);
        ring_idle(1);
        ring_answer(ring_header(1, own_index(), 14, 0), profile[14][31:0], status);
        expect_status(status, 3'b001, "write in the first cycle after a ring reset");
        wait_idle();
        write_register(NODE_ALL, 15, profile[15][31:0]);
        wait_idle();
        ring_done = 1'b1;
      end
    join
    run_requests(first_group, request_count, 20, -1);

    // ring reset alone, then a new profile whose first write comes in the first cycle after
    load_case("random_a");
    set_strap(requests[0][217:214]);
    ring_reset(RING_RESET_CYCLES);
    ring_drive(ring_header(1, own_index(), 0, 0));
    ring_word(profile[0][31:0]);
    ring_idle(1);
    ring_answer(ring_header(1, own_index(), 0, 0), profile[0][31:0], status);
    expect_status(status, 3'b001, "write in the first cycle after a ring reset");
    load_profile(1);
    run_requests(0, request_count, 0, -1);
  endtask

  // An interrupted write carries a wrong value and is followed by a clean write of the right one,
  // so a write that completes late shows in the final results.
  task automatic interrupted_write(input int address, input int core_delay, input int ring_delay);
    logic [2:0] status;
    logic [31:0] header;
    logic [31:0] value;
    header = ring_header(1, own_index(), address, 0);
    value = $urandom;
    wait_idle();
    @(negedge ring_clk);
    fork
      begin
        ring_drive(header);
        ring_word(value);
        ring_idle(1);
        if (ring_delay < 0) begin
          ring_answer(header, value, status);
          if (status[TAKEN] == status[REFUSED]) fail($sformatf("write at a core reset: status %03b", status));
        end
      end
      if (core_delay >= 0) begin
        @(negedge clk);
        repeat (core_delay) @(negedge clk);
        core_reset(core_reset_cycles, 1'b0);
      end
      if (ring_delay >= 0) begin
        repeat (ring_delay) @(negedge ring_clk);
        ring_reset(RING_RESET_CYCLES);
      end
    join
    wait_idle();
    write_register(own_index(), address, profile[address][31:0]);
  endtask

  // A write taken just before rst_n falls leaves the handshake open. The lane's pin register,
  // the two-stage crossing and the request's clearing edge take at most one clk period and
  // three ring periods, so a header captured later in the reset must find both sides idle
  // and be refused without busy.
  task automatic reset_during_handshake(input int address, input int core_delay, input int ring_delay);
    logic [2:0] status;
    logic [31:0] header;
    realtime captured [RESET_PROBES];
    header = ring_header(1, own_index(), address, 0);
    wait_idle();
    @(negedge ring_clk);
    fork
      begin
        ring_drive(header);
        ring_word(profile[address][31:0]);
        ring_idle(1 + ring_delay);
        for (int n = 0; n < RESET_PROBES; n++) begin
          ring_word(header);
          captured[n] = $realtime + RING_PERIOD_NS / 2.0;
          ring_word(profile[address][31:0]);
        end
        ring_idle(1);
      end
      begin
        repeat (WRITE_TAKEN_CYCLES + core_delay) @(negedge clk);
        core_reset(LONG_RESET_CYCLES, 1'b0);
      end
    join
    ring_answer(header, profile[address][31:0], status);
    expect_status(status, 3'b001, "write ahead of a core reset");
    for (int n = 0; n < RESET_PROBES; n++) begin
      ring_answer(header, profile[address][31:0], status);
      if (captured[n] > reset_fall_ns + OTHER_CLOCK_CYCLES * RING_PERIOD_NS + period_ns && captured[n] < reset_rise_ns) begin
        expect_status(status, 3'b010, $sformatf("write %0.1f ns into a core reset", captured[n] - reset_fall_ns));
      end else if (status[TAKEN] && status[REFUSED]) begin
        fail($sformatf("write around a core reset: status %03b", status));
      end
    end
  endtask

  task automatic run_reset_handshake();
    start_case("random_a");
    for (int offset = 0; offset < 9; offset++) begin
      for (int parity = 0; parity < 2; parity++) reset_during_handshake((offset * 3 + parity) % PROFILE_WORDS, offset, parity);
    end
    for (int offset = 0; offset < 40; offset++) interrupted_write(offset % PROFILE_WORDS, offset, -1);
    for (int offset = 0; offset < 10; offset++) interrupted_write((offset * 7) % PROFILE_WORDS, -1, offset);
    for (int offset = 0; offset < 6; offset++) interrupted_write((offset * 5) % PROFILE_WORDS, 4 * offset, offset);
    for (int delay = 0; delay < WINDOW_DELAYS; delay += 3) begin
      for (int odd = 0; odd < 2; odd++) core_reset_window(delay, odd[0]);
    end
    $display("core reset window: %0d probes in its last open cycle and %0d in its first closed one ahead of the reset",
             window_last_open, window_first_closed);
    if (window_last_open == 0 || window_first_closed == 0) fail("core reset window: an end of the window was never probed");
    for (int delay = 0; delay <= HANDSHAKE_CYCLES; delay++) ring_reset_window(delay);
    wait_idle();
    run_requests(0, request_count, 0, -1);
  endtask

  // crafted profile: request j has offset 0 and a half-width that puts it TIMED_DELTA into segment j
  logic signed [15:0] timed_breakpoint [16];
  logic signed [15:0] timed_slope [16];
  logic [15:0] timed_value [16];

  function automatic int timed_cov(input int segment);
    longint level = longint'(timed_value[segment]) + ((longint'(timed_slope[segment]) * TIMED_DELTA) >>> 6);
    longint rounded = (level + 128) >>> 8;
    return rounded < 0 ? 0 : rounded > 255 ? 255 : int'(rounded);
  endfunction

  function automatic logic [31:0] timed_word(input int address);
    int segment = address / 2;
    if (address % 2 == 0) return {timed_slope[segment], timed_breakpoint[segment]};
    return {16'h0000, timed_value[segment]};
  endfunction

  function automatic logic [212:0] timed_request(input int segment, input int column, input int row);
    logic [212:0] data = '0;
    data[79:64] = 16'((4 * column + int'(lane_x)) * 32 + 16);
    data[95:80] = 16'((4 * row + int'(lane_y)) * 32 + 16);
    data[205:190] = 16'(-(int'(timed_breakpoint[segment]) + TIMED_DELTA));
    data[209:206] = 4'(column);
    data[212:210] = 3'(row);
    return data;
  endfunction

  task automatic drive_crafted(input logic [212:0] data, input int expected_cov);
    int due = cycle + CAPSULE_LATENCY;
    eval_valid = 1'b1;
    eval_quad = 1'b0;
    eval_data = data;
    pending_cov[due] = expected_cov;
    pending_request[due] = -1;
  endtask

  task automatic drive_timed(input logic [212:0] data, input int old_cov, input int new_cov);
    int due = cycle + CAPSULE_LATENCY;
    drive_crafted(data, old_cov);
    pending_new[due] = new_cov;
    pending_issue[due] = cycle;
  endtask

  task automatic check_timed_profile();
    for (int segment = 0; segment < 16; segment++) begin
      @(negedge clk);
      drive_crafted(timed_request(segment, $urandom_range(15), $urandom_range(7)), timed_cov(segment));
    end
    @(negedge clk);
    drive_idle();
    drain();
  endtask

  // requests every cycle while one profile register is written
  task automatic timed_write(input int address);
    int segment = address / 2;
    int old_cov;
    int new_cov;
    logic [212:0] data;
    logic [31:0] header;
    logic [31:0] value;
    logic [2:0] status;
    int lead;
    data = timed_request(segment, $urandom_range(15), $urandom_range(7));
    old_cov = timed_cov(segment);
    if (address % 2 == 0) timed_slope[segment] += 16'sh1000;
    else timed_value[segment] += 16'h3000;
    new_cov = timed_cov(segment);
    header = ring_header(1, $urandom_range(1) ? NODE_ALL : own_index(), address, 0);
    value = timed_word(address);
    wait_idle();
    drain();
    first_sample = -1;
    new_seen = 1'b0;
    request_watch = 1'b0;
    lead = $urandom_range(7, 4);
    fork
      begin
        repeat ($urandom_range(3)) @(negedge clk);
        for (int n = 0; n < TIMED_REQUESTS; n++) begin
          @(negedge clk);
          drive_timed(data, old_cov, new_cov);
        end
        @(negedge clk);
        drive_idle();
      end
      begin
        ring_idle(lead);
        ring_word(header);
        ring_word(value);

        // the data word is at the pin register after the next edge, so the ring side can raise its request one edge later
        request_time = $realtime + 1.5 * RING_PERIOD_NS;
        request_watch = 1'b1;
        ring_idle(1);
        ring_answer(header, value, status);
        expect_status(status, 3'b001, $sformatf("timed write of address %0d", address));
      end
    join
    drain();
    request_watch = 1'b0;

    // once the handshake has closed only the new value is used
    wait_idle();
    @(negedge clk);
    drive_crafted(data, new_cov);
    @(negedge clk);
    drive_idle();
    drain();
  endtask

  task automatic run_profile_timing();
    set_strap(4'($urandom_range(15)));
    for (int segment = 0; segment < 16; segment++) begin
      timed_breakpoint[segment] = 16'(-1024 - 2048 * (15 - segment));
      timed_slope[segment] = 16'(16 * (segment + 1));
      timed_value[segment] = 16'(2048 * (segment + 2));
    end
    for (int address = 0; address < PROFILE_WORDS; address++) write_register(own_index(), address, timed_word(address));
    wait_idle();
    check_timed_profile();
    for (int address = 0; address < PROFILE_WORDS; address++) timed_write(address);
    check_timed_profile();
  endtask

  // profile reads around a write
  function automatic logic [212:0] read_request(input int column, input int row);
    logic [212:0] data = '0;
    data[79:64] = 16'((4 * column + int'(lane_x)) * 32 + 16);
    data[95:80] = 16'((4 * row + int'(lane_y)) * 32 + 16);
    data[205:190] = 16'(-read_distance);
    data[209:206] = 4'(column);
    data[212:210] = 3'(row);
    return data;
  endfunction

  function automatic logic [31:0] read_profile_word(input int address);
    int segment = address / 2;
    if (address % 2 == 0) return {read_slope[segment], read_breakpoint[segment]};
    return {16'h0000, read_value[segment]};
  endfunction

  task automatic drive_read(input logic [212:0] data, input bit quad);
    int due = cycle + (quad ? QUAD_LATENCY : CAPSULE_LATENCY);
    eval_valid = 1'b1;
    eval_quad = quad;
    eval_data = data;
    pending_cov[due] = 0;
    pending_request[due] = -1;
    read_issue[due] = cycle;
    read_quad[due] = quad;
    read_target[due] = read_distance;
  endtask

  // the cycle that begins at the write edge, for a request edge in the future
  function automatic int predict_write_cycle(input realtime request_ns);
    realtime edge_ns = clk_rise_ns;
    int ahead = 0;
    while (edge_ns <= request_ns + 0.0005) begin
      edge_ns += clk_period_seen;
      ahead++;
    end
    return rise_cycle + ahead + WRITE_EDGE - 1;
  endfunction

  // every profile read of both kinds with no write in flight
  task automatic check_read_profile();
    for (int quad = 0; quad < 2; quad++) begin
      for (int segment = 0; segment < 16; segment++) begin
        read_distance = int'(read_breakpoint[segment]) + TIMED_DELTA;
        repeat (quad ? 3 : 1) @(negedge clk);
        drive_read(read_request($urandom_range(15), $urandom_range(7)), quad[0]);
        @(negedge clk);
        drive_idle();
      end
    end
    drain();
  endtask

  // Requests of one kind run across one write, each checked against the stage that reads it. The
  // quadratics are placed so that one of them compares just before the predicted write edge.
  task automatic read_write(input bit quad, input int address);
    int segment = address / 2;
    int lead = $urandom_range(16, 12);
    int predicted;
    int boundary;
    int first;
    int last;
    logic [212:0] data;
    logic [31:0] header;
    logic [31:0] original;
    logic [2:0] status;
    read_address = address;
    read_distance = int'(read_breakpoint[segment]) + TIMED_DELTA;
    original = read_profile_word(address);
    if (address % 2 == 0) read_word = {read_slope[segment] + 16'sh0200, read_breakpoint[segment] + 16'sh0200};
    else read_word = {16'h0000, read_value[segment] + 16'h3000};
    if (read_cov(1'b0, 1'b0) == read_cov(1'b1, 1'b1) ||
        (address % 2 == 0 && (read_cov(1'b0, 1'b1) == read_cov(1'b0, 1'b0) || read_cov(1'b0, 1'b1) == read_cov(1'b1, 1'b1))))
      fail($sformatf("write of address %0d gives no distinct results", address));
    data = read_request($urandom_range(15), $urandom_range(7));
    header = ring_header(1, $urandom_range(1) ? NODE_ALL : own_index(), address, 0);
    wait_idle();
    drain();
    read_watch = 1'b0;
    write_cycle = -1;
    read_edges = 0;
    write_edge_close = 1'b0;

    @(negedge ring_clk);
    predicted = predict_write_cycle($realtime + (lead + 2) * RING_PERIOD_NS + 1.5 * RING_PERIOD_NS);
    boundary = predicted - SEGMENT_CYCLE - (quad ? THIRD_PASS_CYCLES : 0);
    first = quad ? boundary - 3 * ((boundary - cycle - 2) / 3) : boundary - 15;
    last = predicted - READ_AFTER_CYCLES;
    fork
      begin
        forever begin
          @(negedge clk);
          if (cycle > last) break;
          if (cycle >= first && (cycle - first) % (quad ? 3 : 1) == 0) drive_read(data, quad);
          else drive_idle();
        end
        drive_idle();
      end
      begin
        ring_idle(lead);
        ring_word(header);
        ring_word(read_word);
        read_request_ns = $realtime + 1.5 * RING_PERIOD_NS;
        read_watch = 1'b1;
        ring_idle(1);
        ring_answer(header, read_word, status);
        expect_status(status, 3'b001, $sformatf("write of address %0d", address));
      end
    join
    drain();
    read_watch = 1'b0;
    if (write_cycle < 0) fail($sformatf("write of address %0d never reached its write edge", address));

    // the register written back
    read_word = original;
    write_register(own_index(), address, original);
    wait_idle();
  endtask

  task automatic run_profile_reads();
    string kinds [2] = '{"capsule", "quadratic"};
    string targets [2] = '{"breakpoint", "value"};
    string outcomes [3] = '{"old", "mixed", "new"};
    set_strap(4'($urandom_range(15)));
    for (int segment = 0; segment < 16; segment++) begin
      read_breakpoint[segment] = 16'(-1024 - 2048 * (15 - segment));
      read_slope[segment] = 16'sh0400;
      read_value[segment] = 16'(2048 * (segment + 2));
    end
    read_address = -1;
    for (int address = 0; address < PROFILE_WORDS; address++) write_register(own_index(), address, read_profile_word(address));
    wait_idle();
    check_read_profile();
    for (int quad = 0; quad < 2; quad++) begin
      for (int n = 0; n < 2 * READ_WRITES; n++) begin
        read_write(quad[0], n % 2 == 0 ? 2 * $urandom_range(15, 1) : 2 * $urandom_range(15) + 1);
      end
    end
    read_address = -1;
    check_read_profile();

    // every outcome seen: a breakpoint write gives old, mixed and new, a value write old and new
    for (int quad = 0; quad < 2; quad++) begin
      for (int odd = 0; odd < 2; odd++) begin
        for (int outcome = 0; outcome < 3; outcome++) begin
          if (!(odd && outcome == 1) && read_seen[quad][odd][outcome] == 0)
            fail($sformatf("%s requests across %s writes never gave the %s result", kinds[quad], targets[odd], outcomes[outcome]));
        end
        $display("%s requests across %s writes: %0d old, %0d mixed, %0d new", kinds[quad], targets[odd],
                 read_seen[quad][odd][0], read_seen[quad][odd][1], read_seen[quad][odd][2]);
      end
    end
  endtask

  // A second packet to the node whose header comes 1 to 5 ring cycles after a write's data word finds
  // the handshake open: a write is refused and a read answered, both with busy.
  task automatic handshake_window();
    logic [2:0] status;
    logic [31:0] first_header;
    logic [31:0] second_header;
    logic [31:0] second_data;
    int first_address;
    int second_address;
    bit open;
    logic [2:0] expected;
    string second [2] = '{"write", "read"};
    for (int gap = 1; gap <= HANDSHAKE_CYCLES + 2; gap++) begin
      for (int read = 0; read < 2; read++) begin
        open = gap <= HANDSHAKE_CYCLES;
        first_address = $urandom_range(31);
        second_address = $urandom_range(31);
        first_header = ring_header(1, own_index(), first_address, 0);
        second_header = ring_header(!read, $urandom_range(1) ? NODE_ALL : own_index(), second_address, 0);
        second_data = read ? $urandom : profile[second_address][31:0];
        wait_idle();
        ring_send(first_header, profile[first_address][31:0], 0);
        ring_idle(gap - 1);
        ring_send(second_header, second_data, 0);
        ring_idle(1);
        ring_answer(first_header, profile[first_address][31:0], status);
        expect_status(status, 3'b001, "write ahead of a second packet");
        ring_answer(second_header, second_data, status);
        if (!open) expected = 3'b001;
        else expected = read ? 3'b101 : 3'b110;
        expect_status(status, expected, $sformatf("%s %0d ring cycles after a write's data word", second[read], gap));
      end
    end
  endtask

  // A core reset at any point of an open handshake leaves busy clear from the sixth ring cycle after
  // the data word, like a handshake left alone, and within one clk period and three ring periods after
  // rst_n falls. A header that the lane captures before rst_n falls still finds a taken write's handshake
  // open up to the fifth cycle, since the node sees the reset only through its pin register and crossing.
  task automatic core_reset_window(input int delay, input bit odd);
    logic [2:0] status;
    logic [31:0] header;
    logic [31:0] probe_header;
    logic [31:0] probe_data [WINDOW_PROBES];
    realtime captured [WINDOW_PROBES];
    bit written;
    int after;
    int address = $urandom_range(31);
    header = ring_header(1, own_index(), address, 0);
    probe_header = ring_header(0, own_index(), $urandom_range(31), 0);
    foreach (probe_data[n]) probe_data[n] = $urandom;
    wait_idle();
    @(negedge ring_clk);
    fork
      begin
        ring_drive(header);
        ring_word(profile[address][31:0]);
        if (odd) ring_idle(1);
        foreach (probe_data[n]) begin
          ring_word(probe_header);
          captured[n] = $realtime + RING_PERIOD_NS / 2.0;
          ring_word(probe_data[n]);
        end
        ring_idle(1);
      end
      begin
        repeat (delay) @(negedge clk);
        core_reset(core_reset_cycles, 1'b0);
      end
    join
    ring_answer(header, profile[address][31:0], status);
    if (status[TAKEN] && status[REFUSED]) fail($sformatf("write around a core reset: status %03b", status));
    written = status[TAKEN];
    foreach (probe_data[n]) begin
      after = 1 + 2 * n + odd;
      ring_answer(probe_header, probe_data[n], status);
      if (!status[TAKEN] || status[REFUSED]) fail($sformatf("read around a core reset: status %03b", status));
      if (after > HANDSHAKE_CYCLES && status[BUSY])
        fail($sformatf("busy %0d ring cycles after a write's data word, core reset %0d cycles in", after, delay));
      if (captured[n] > reset_fall_ns + OTHER_CLOCK_CYCLES * RING_PERIOD_NS + period_ns && status[BUSY])
        fail($sformatf("busy %0.1f ns after rst_n fell, %0d ring cycles after a write's data word", captured[n] - reset_fall_ns,
                       after));
      if (written && after <= HANDSHAKE_CYCLES && captured[n] < reset_fall_ns && !status[BUSY])
        fail($sformatf("busy clear %0d ring cycles after a taken write's data word, %0.1f ns before rst_n fell", after,
                       reset_fall_ns - captured[n]));
      if (written && captured[n] < reset_fall_ns && after == HANDSHAKE_CYCLES) window_last_open++;
      if (written && captured[n] < reset_fall_ns && after == HANDSHAKE_CYCLES + 1) window_first_closed++;
    end
  endtask

  // A ring reset of the minimum length with a handshake open leaves it closed, so a write in the
  // first cycle after it is taken without busy.
  task automatic ring_reset_window(input int delay);
    logic [2:0] status;
    logic [31:0] header;
    int address = $urandom_range(31);
    header = ring_header(1, own_index(), address, 0);
    wait_idle();
    ring_word(header);
    ring_word(profile[address][31:0]);
    ring_idle(delay);
    ring_reset(RING_RESET_CYCLES);
    address = $urandom_range(31);
    header = ring_header(1, own_index(), address, 0);
    ring_drive(header);
    ring_word(profile[address][31:0]);
    ring_idle(1);
    ring_answer(header, profile[address][31:0], status);
    expect_status(status, 3'b001, $sformatf("write after a ring reset %0d ring cycles into a handshake", delay));
  endtask

  // ring reset with idle inputs; whatever leaves the lane meanwhile is dropped
  task automatic quiet_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    #0.1;
    ring_words.delete();
  endtask

  // test_mode holds the crossed resets inactive: the ring node takes a write during a core reset, and the
  // core side ignores a ring reset
  task automatic run_test_mode();
    logic [2:0] status;
    logic [31:0] header;
    int address = 9;
    start_case("random_a");
    run_requests(0, request_count / 4, 10, -1);

    // spoilt in func mode, rewritten during a core reset in test_mode
    write_register(own_index(), address, ~profile[address][31:0]);
    wait_idle();
    drain();
    @(negedge clk);
    test_mode = 1'b1;
    fork
      core_reset(80, 1'b0);
      begin
        repeat (5) @(negedge ring_clk);
        ring_transfer(ring_header(1, own_index(), address, 0), profile[address][31:0], 0, status);
        expect_status(status, 3'b001, "write during a core reset in test_mode");
      end
    join
    wait_idle();
    run_requests(request_count / 4, request_count / 2, 10, -1);

    // ring reset with the handshake of a spoiling write open, then the value rewritten
    for (int delay = 0; delay < 4; delay++) begin
      address = 3 + 7 * delay;
      header = ring_header(1, own_index(), address, 0);
      wait_idle();
      @(negedge ring_clk);
      ring_drive(header);
      ring_word(~profile[address][31:0]);
      ring_idle(delay);
      quiet_ring_reset();
      wait_idle();
      write_register(own_index(), address, profile[address][31:0]);
    end
    wait_idle();
    run_requests(request_count / 2, 3 * request_count / 4, 10, -1);

    // the same core reset in func mode refuses the write
    @(negedge clk);
    test_mode = 1'b0;
    address = 20;
    fork
      core_reset(80, 1'b0);
      begin
        repeat (5) @(negedge ring_clk);
        ring_transfer(ring_header(1, own_index(), address, 0), ~profile[address][31:0], 0, status);
        expect_status(status, 3'b010, "write during a core reset in func mode");
      end
    join
    wait_idle();
    run_requests(3 * request_count / 4, request_count, 10, -1);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    core_reset_cycles = OWN_RESET_CYCLES;
    while (real'(core_reset_cycles) * period_ns < OTHER_CLOCK_CYCLES * RING_PERIOD_NS) core_reset_cycles++;
    drive_idle();
    start_resets();
    $display("test %s, clk period %0.4f ns, core reset %0d cycles, ring reset %0d cycles",
             test_name, period_ns, core_reset_cycles, RING_RESET_CYCLES);

    case (test_name)
      "ramp": run_vectors(0);
      "random_a": run_vectors(0);
      "random_b": run_vectors(30);
      "extreme": run_vectors(10);
      "newton": run_vectors(20);
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_handshake": run_reset_handshake();
      "profile_timing": run_profile_timing();
      "profile_reads": run_profile_reads();
      "test_mode": run_test_mode();
      default: fail({"unknown test ", test_name});
    endcase

    drain();
    ring_idle(RING_REPLY_CYCLES);
    if (ring_words.size() != 0) fail($sformatf("%0d ring words without a packet", ring_words.size()));
    finish_bench();
  end

endmodule
