module rast_broadcast
  import rast_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 issue_valid,
  input  logic                                 issue_quad,
  input  logic [EVAL_BITS-1:0]                 issue_data,
  output logic [LANE_PAIRS-1:0]                eval_valid,
  output logic [LANE_PAIRS-1:0]                eval_quad,
  output logic [LANE_PAIRS-1:0][EVAL_BITS-1:0] eval_data
);

  localparam int HALVES = 2;
  localparam int PAIRS_PER_HALF = LANE_PAIRS / HALVES;

  // two stages out to the middle of each half
  logic [HALVES-1:0]                launch_valid;
  logic [HALVES-1:0]                launch_quad;
  logic [HALVES-1:0][EVAL_BITS-1:0] launch_data;
  logic [HALVES-1:0]                half_valid;
  logic [HALVES-1:0]                half_quad;
  logic [HALVES-1:0][EVAL_BITS-1:0] half_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
      half_valid <= '0;
    end else begin
      launch_valid <= {HALVES{issue_valid}};
      half_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    launch_quad <= {HALVES{issue_quad}};
    launch_data <= {HALVES{issue_data}};
    half_quad <= launch_quad;
    half_data <= launch_data;
  end

  // one stage per lane pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= '0;
    end else begin
      for (int p = 0; p < LANE_PAIRS; p++) begin
        eval_valid[p] <= half_valid[p / PAIRS_PER_HALF];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANE_PAIRS; p++) begin
      eval_quad[p] <= half_quad[p / PAIRS_PER_HALF];
      eval_data[p] <= half_data[p / PAIRS_PER_HALF];
    end
  end

endmodule
