module rast_lane_cordic
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic [17:0]        in_x,
  input  logic signed [17:0] in_y,
  input  logic [15:0]        in_half_width,
  output logic               out_valid,
  output logic signed [23:0] out_magnitude,
  output logic [15:0]        out_half_width
);

  logic                           valid [1:CORDIC_ITERATIONS];
  logic signed [CORDIC_WIDTH-1:0] x [1:CORDIC_ITERATIONS-1];
  logic signed [CORDIC_WIDTH-1:0] y [1:CORDIC_ITERATIONS-1];
  logic [15:0]                    half_width [1:CORDIC_ITERATIONS];
  logic signed [23:0]             magnitude;

  // one iteration per stage
  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_iteration
    logic                           valid_before;
    logic signed [CORDIC_WIDTH-1:0] x_before;
    logic signed [CORDIC_WIDTH-1:0] y_before;
    logic signed [CORDIC_WIDTH-1:0] x_after;
    logic [15:0]                    half_width_before;
    logic                           rotate_down;

    if (i == 0) begin : g_first
      assign valid_before = in_valid;
      assign x_before = CORDIC_WIDTH'(in_x) <<< CORDIC_SHIFT;
      assign y_before = CORDIC_WIDTH'(in_y) <<< CORDIC_SHIFT;
      assign half_width_before = in_half_width;
    end else begin : g_next
      assign valid_before = valid[i];
      assign x_before = x[i];
      assign y_before = y[i];
      assign half_width_before = half_width[i];
    end

    assign rotate_down = !y_before[CORDIC_WIDTH-1];
    assign x_after = rotate_down ? x_before + (y_before >>> i) : x_before - (y_before >>> i);

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid_before;
      end
    end

    always_ff @(posedge clk) begin
      half_width[i+1] <= half_width_before;
    end

    if (i < CORDIC_ITERATIONS - 1) begin : g_rotate
      always_ff @(posedge clk) begin
        x[i+1] <= x_after;
        y[i+1] <= rotate_down ? y_before - (x_before >>> i) : y_before + (x_before >>> i);
      end
    end else begin : g_round
      // the guard bits only keep each floored shift from biasing the sum
      always_ff @(posedge clk) begin
        magnitude <= 24'((x_after + CORDIC_WIDTH'(1 << (MAGNITUDE_SHIFT - 1))) >>> MAGNITUDE_SHIFT);
      end
    end
  end

  assign out_valid = valid[CORDIC_ITERATIONS];
  assign out_magnitude = magnitude;
  assign out_half_width = half_width[CORDIC_ITERATIONS];

endmodule
