module rast_reset
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  test_mode,
  input  logic                  rst_n,
  input  logic                  ring_rst_n,
  output logic                  core_port_rst_n,
  output logic                  core_rst_n,
  output logic                  core_ring_rst_n,
  output logic [LANE_PAIRS-1:0] lane_rst_n,
  output logic                  ring_port_rst_n,
  output logic                  ring_logic_rst_n,
  output logic                  ring_node_rst_n,
  output logic                  ring_core_rst_n,
  output logic [LANE_PAIRS-1:0] lane_ring_rst_n
);

  localparam int PAIRS_PER_HALF = LANE_PAIRS / 2;

  // core clock
  rast_reset_sync u_core_sync (
    .clk(clk),
    .test_mode(test_mode),
    .reset_in_n(rst_n),
    .reset_out_n(core_port_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_port_rst_n;
  end

  // ring clock
  rast_reset_sync u_ring_sync (
    .clk(ring_clk),
    .test_mode(test_mode),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_port_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_logic_rst_n <= ring_port_rst_n;
  end

  // the top's ring nodes leave reset with the lane nodes, whose reset passes
  // the lane-pair register and the lane's pin register, so that every node
  // counts the same words after a ring reset
  logic ring_node_delay_n;

  always_ff @(posedge ring_clk) begin
    ring_node_delay_n <= ring_logic_rst_n;
    ring_node_rst_n <= ring_node_delay_n;
  end

  // each reset seen from the other clock, released in test mode
  logic core_in_ring;
  logic ring_in_core;

  rast_sync u_core_to_ring (
    .clk(ring_clk),
    .d(core_rst_n),
    .q(core_in_ring)
  );

  rast_sync u_ring_to_core (
    .clk(clk),
    .d(ring_node_rst_n),
    .q(ring_in_core)
  );

  assign ring_core_rst_n = core_in_ring || test_mode;
  assign core_ring_rst_n = ring_in_core || test_mode;

  // lane copies along the band, one per half, then one per lane pair
  logic [1:0] half_rst_n;

  always_ff @(posedge clk) begin
    half_rst_n <= {2{core_rst_n}};
    for (int p = 0; p < LANE_PAIRS; p++) begin
      lane_rst_n[p] <= half_rst_n[p / PAIRS_PER_HALF];
    end
  end

  always_ff @(posedge ring_clk) begin
    lane_ring_rst_n <= {LANE_PAIRS{ring_logic_rst_n}};
  end

endmodule
