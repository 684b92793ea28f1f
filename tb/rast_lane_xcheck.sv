module rast_lane_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8889;
  localparam real RING_PERIOD_NS = 4.0;
  // the lane's resets follow the top's inputs, which stay low for their minimum lengths
  localparam real CORE_RESET_NS = 12.0;
  localparam real RING_RESET_NS = 32.0;
  // longer than the deepest result latency, so every pipeline stage is seen
  localparam int WATCH_CORE_CYCLES = 200;
  localparam int WATCH_RING_CYCLES = 60;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cov_valid;
  logic [7:0] cov;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [2:0] scan_out;

  rast_lane dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .lane_x(2'd1),
    .lane_y(2'd2),
    .eval_valid(1'b0),
    .eval_quad(1'b0),
    .eval_data('0),
    .cov_valid(cov_valid),
    .cov(cov),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // resets
  // the lane's resets are synchronous, so they change just after a rising edge of their clock
  bit core_released = 0;
  bit ring_released = 0;

  initial begin
    #(CORE_RESET_NS);
    @(posedge clk);
    rst_n <= 1'b1;
    core_released = 1;
  end

  initial begin
    #(RING_RESET_NS);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_released = 1;
  end

  // checks
  int faults = 0;
  int checked = 0;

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
    wait (core_released);
    for (int cycle = 0; cycle < WATCH_CORE_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("cov_valid", cov_valid);
      expect_known("scan_out", ^scan_out);
    end
  end

  initial begin
    wait (ring_released);
    for (int cycle = 0; cycle < WATCH_RING_CYCLES; cycle++) begin
      @(negedge ring_clk);
      expect_known("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    #(RING_RESET_NS + (WATCH_RING_CYCLES + 2) * RING_PERIOD_NS + WATCH_CORE_CYCLES * CORE_PERIOD_NS);
    $display("xcheck rast_lane: %0d samples of cov_valid, scan_out and ring_out_valid, %0d wrong", checked, faults);
    if (faults == 0 && checked > 0) begin
      $display("xcheck rast_lane: pass");
    end
    $finish;
  end

endmodule
