module rast_lane_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 3;
  localparam real PERIOD_NS = 10.0;
  // a pseudo-random pattern this long cannot line up with the chain at any other length
  localparam int PATTERN = 256;
  localparam int MOST_CLOCKS = 65536;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  rast_lane dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .lane_x(2'd0),
    .lane_y(2'd0),
    .eval_valid(1'b0),
    .eval_quad(1'b0),
    .eval_data('0),
    .cov_valid(),
    .cov(),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks shift at 100 MHz, in phase
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    int chains = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan: the check gives %0d chains, the lane has %0d", chains, CHAINS);
    end
    for (int c = 0; c < CHAINS; c++) begin
      string length_key;
      string invert_key;
      int value;
      length_key = $sformatf("length%0d=%%d", c);
      invert_key = $sformatf("invert%0d=%%d", c);
      if (!$value$plusargs(length_key, value) || value < 1) begin
        $fatal(1, "scan: no length for chain %0d", c);
      end
      length[c] = value;
      if (!$value$plusargs(invert_key, value)) begin
        $fatal(1, "scan: no inversion parity for chain %0d", c);
      end
      invert[c] = value[0];
      if (length[c] > longest) longest = length[c];
    end
  end

  // shift
  // scan_in changes at the falling edge ahead of each rising edge; scan_out is read at the falling
  // edge after rising edge n, where the first bit arrives at n = length
  bit [31:0] lfsr [CHAINS];
  bit sent [CHAINS][MOST_CLOCKS];
  logic got [CHAINS][MOST_CLOCKS];
  int matched [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int early [CHAINS];
  // in four states every register starts unknown, so scan_out stays unknown until the pattern arrives
  bit four_state = 0;

  // where the pattern does arrive, for the report of a failing chain
  function automatic string arrival(int c);
    for (int delay = 0; delay <= longest; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int same = 0;
        for (int i = 0; i < PATTERN; i++) begin
          if (got[c][delay + i] === (sent[c][i] ^ flip[0])) same++;
        end
        if (same == PATTERN) begin
          string sense;
          sense = flip ? "inverted" : "true";
          return $sformatf("the pattern arrives %s after %0d clocks", sense, delay);
        end
      end
    end
    return "the pattern arrives at no delay";
  endfunction

  initial begin
    #1;
    if (longest + PATTERN > MOST_CLOCKS) begin
      $fatal(1, "scan: a chain of %0d registers is longer than the bench holds", longest);
    end
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'hace1_2461 + 32'h1000_0001 * c;
      matched[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
      early[c] = 0;
    end
    four_state = $test$plusargs("four_state");
    for (int edge_count = 0; edge_count < longest + PATTERN; edge_count++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int offset;
        offset = edge_count - length[c];
        got[c][edge_count] = scan_out[c];
        if (four_state && offset < 0 && !$isunknown(scan_out[c])) begin
          early[c]++;
        end
        if (offset >= 0 && offset < PATTERN) begin
          if (scan_out[c] === (sent[c][offset] ^ invert[c])) begin
            matched[c]++;
          end else begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = offset;
          end
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[c][edge_count] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      string sense;
      sense = invert[c] ? "inverted" : "true";
      $display("scan chain %0d: %0d registers, %0d of %0d pattern bits arrived %s after exactly %0d clocks",
               c, length[c], matched[c], PATTERN, sense, length[c]);
      if (early[c] != 0) begin
        $display("scan chain %0d: FAIL, scan_out was known at %0d clocks before the pattern was due", c, early[c]);
      end
      if (wrong[c] != 0) begin
        $display("scan chain %0d: FAIL, %0d pattern bits wrong, the first at bit %0d; %s", c, wrong[c], first_wrong[c],
                 arrival(c));
      end
    end
    if (wrong.sum() == 0 && early.sum() == 0 && matched.sum() == CHAINS * PATTERN) begin
      $display("scan shift: pass");
    end else begin
      $error("scan shift: a chain did not give its pattern back");
    end
    $finish;
  end

endmodule
