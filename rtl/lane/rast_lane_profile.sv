module rast_lane_profile
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               write,
  input  logic [4:0]         write_address,
  input  logic [31:0]        write_data,
  input  logic               in_valid,
  input  logic signed [23:0] in_magnitude,
  input  logic [15:0]        in_half_width,
  output logic               out_valid,
  output logic [7:0]         out_coverage
);

  // profile registers, one clock gate per address
  logic signed [15:0] breakpoints [PROFILE_SEGMENTS];
  logic [15:0]        values [PROFILE_SEGMENTS];
  logic signed [15:0] slopes [PROFILE_SEGMENTS];

  for (genvar j = 0; j < PROFILE_SEGMENTS; j++) begin : g_segment
    logic               pair_clk;
    logic               value_clk;
    logic signed [15:0] breakpoint;
    logic [15:0]        value;
    logic signed [15:0] slope;

    rast_clock_gate u_pair_gate (
      .clk(clk),
      .enable(write && write_address == 5'(2 * j)),
      .scan_en(scan_en),
      .gated_clk(pair_clk)
    );

    rast_clock_gate u_value_gate (
      .clk(clk),
      .enable(write && write_address == 5'(2 * j + 1)),
      .scan_en(scan_en),
      .gated_clk(value_clk)
    );

    always_ff @(posedge pair_clk) begin
      breakpoint <= write_data[15:0];
      slope <= write_data[31:16];
    end

    always_ff @(posedge value_clk) begin
      value <= write_data[15:0];
    end

    assign breakpoints[j] = breakpoint;
    assign values[j] = value;
    assign slopes[j] = slope;
  end

  // r1: signed distance and breakpoint compares
  logic signed [24:0] distance;
  logic [PROFILE_SEGMENTS-1:0] reached;

  assign distance = 25'(in_magnitude) - 25'(signed'({1'b0, in_half_width}));

  always_comb begin
    for (int j = 0; j < PROFILE_SEGMENTS; j++) begin
      reached[j] = 25'(breakpoints[j]) <= distance;
    end
  end

  logic                        r1_valid;
  logic signed [24:0]          r1_distance;
  logic [PROFILE_SEGMENTS-1:0] r1_reached;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_distance <= distance;
    r1_reached <= reached;
  end

  // r2: highest reached segment, offset into it
  logic signed [15:0] segment_breakpoint;
  logic [15:0]        segment_value;
  logic signed [15:0] segment_slope;
  logic signed [25:0] offset;
  logic [15:0]        delta;

  always_comb begin
    segment_breakpoint = breakpoints[0];
    segment_value = values[0];
    segment_slope = slopes[0];
    for (int j = 1; j < PROFILE_SEGMENTS; j++) begin
      if (r1_reached[j]) begin
        segment_breakpoint = breakpoints[j];
        segment_value = values[j];
        segment_slope = slopes[j];
      end
    end
  end

  assign offset = 26'(r1_distance) - 26'(segment_breakpoint);

  always_comb begin
    if (offset < 26'sd0) begin
      delta = 16'd0;
    end else if (offset > 26'sd65535) begin
      delta = 16'hffff;
    end else begin
      delta = offset[15:0];
    end
  end

  logic               r2_valid;
  logic [15:0]        r2_delta;
  logic [15:0]        r2_value;
  logic signed [15:0] r2_slope;

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_delta <= delta;
    r2_value <= segment_value;
    r2_slope <= segment_slope;
  end

  // r3: level = value + (slope * delta) >> 6
  logic signed [16:0] delta_signed;
  logic signed [16:0] value_signed;
  logic signed [32:0] level_sum;

  assign delta_signed = {1'b0, r2_delta};
  assign value_signed = {1'b0, r2_value};
  assign level_sum = r2_slope * delta_signed + (33'(value_signed) <<< PROFILE_SLOPE_SHIFT);

  logic               r3_valid;
  logic signed [26:0] r3_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_level <= level_sum[32:6];
  end

  // coverage, round half up and clamp to a byte
  logic signed [18:0] rounded;

  assign rounded = 19'((r3_level + 27'sd128) >>> 8);
  assign out_valid = r3_valid;

  always_comb begin
    if (rounded < 19'sd0) begin
      out_coverage = 8'd0;
    end else if (rounded > 19'sd255) begin
      out_coverage = 8'hff;
    end else begin
      out_coverage = rounded[7:0];
    end
  end

endmodule
