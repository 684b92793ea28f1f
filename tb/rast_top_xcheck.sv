module rast_top_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8889;
  localparam real RING_PERIOD_NS = 4.0;
  // minimum reset lengths: 8 cycles of the own clock and 3 of the other
  localparam real CORE_RESET_NS = 12.0;
  localparam real RING_RESET_NS = 32.0;
  // seg_ready and pix_valid fall at the fourth rising edge of clk at which rst_n is low
  localparam int PORT_RESET_EDGES = 4;
  // long enough for the clear of the color buffer (256 cycles) to end and seg_ready to rise
  localparam int WATCH_CORE_CYCLES = 600;
  localparam int WATCH_RING_CYCLES = 150;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic seg_ready;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [5:0] scan_out;
  logic pix_valid;
  logic [127:0] pix_data;
  logic pix_last;

  rast_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(1'b0),
    .seg_ready(seg_ready),
    .seg_data('0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .pix_valid(pix_valid),
    .pix_ready(1'b1),
    .pix_data(pix_data),
    .pix_last(pix_last)
  );

  // clocks
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // resets
  // every register and both resets start unknown; the resets fall 1 ps later, an edge that the
  // asynchronous reset flops see, and each is released at its minimum length
  localparam real ASSERT_NS = 0.001;
  bit core_released = 0;
  bit ring_released = 0;

  initial begin
    #(ASSERT_NS);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    core_released = 1;
  end

  initial begin
    #(ASSERT_NS);
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    ring_released = 1;
  end

  // checks
  // seg_ready and pix_valid must be low from the fourth rising edge of clk in reset on; the rest must
  // be known from the end of its own domain's reset
  int faults = 0;
  int checked = 0;
  bit seg_ready_rose = 0;

  task automatic expect_known(string name, logic value);
    checked++;
    if ($isunknown(value)) begin
      faults++;
      if (faults <= 10) begin
        $error("xcheck: %s is unknown at %0t", name, $realtime);
      end
    end
  endtask

  initial begin
    #(ASSERT_NS);
    repeat (PORT_RESET_EDGES) @(posedge clk);
    while (!core_released) begin
      @(negedge clk);
      expect_low("seg_ready", seg_ready);
      expect_low("pix_valid", pix_valid);
    end
    for (int cycle = 0; cycle < WATCH_CORE_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("seg_ready", seg_ready);
      expect_known("pix_valid", pix_valid);
      expect_known("pix_last", pix_last);
      expect_known("scan_out", ^scan_out);
      if (seg_ready === 1'b1) seg_ready_rose = 1;
    end
  end

  task automatic expect_low(string name, logic value);
    checked++;
    if (value !== 1'b0) begin
      faults++;
      if (faults <= 10) begin
        $error("xcheck: %s is %b in reset at %0t", name, value, $realtime);
      end
    end
  endtask

  initial begin
    wait (ring_released);
    for (int cycle = 0; cycle < WATCH_RING_CYCLES; cycle++) begin
      @(negedge ring_clk);
      expect_known("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    #(RING_RESET_NS + WATCH_RING_CYCLES * RING_PERIOD_NS + WATCH_CORE_CYCLES * CORE_PERIOD_NS);
    $display("xcheck rast_top: %0d samples of seg_ready, pix_valid, pix_last, scan_out and ring_out_valid, %0d wrong",
             checked, faults);
    if (!seg_ready_rose) begin
      $error("xcheck: seg_ready never rose after the reset");
    end
    if (faults == 0 && seg_ready_rose && checked > 0) begin
      $display("xcheck rast_top: pass");
    end
    $finish;
  end

endmodule
