module rast_lane
  import rast_pkg::*;
(
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,
  input  logic [1:0]           lane_x,
  input  logic [1:0]           lane_y,
  input  logic                 eval_valid,
  input  logic                 eval_quad,
  input  logic [EVAL_BITS-1:0] eval_data,
  output logic                 cov_valid,
  output logic [7:0]           cov,
  input  logic                 ring_in_valid,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [31:0]          ring_out_data,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out
);

  assign scan_out = scan_in;

  // pin registers
  logic                 reset_n;
  logic                 reset;
  logic [1:0]           strap_x;
  logic [1:0]           strap_y;
  logic                 request_valid;
  logic                 request_quad;
  logic [EVAL_BITS-1:0] request_data;

  assign reset = !reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    strap_x <= lane_x;
    strap_y <= lane_y;
    request_quad <= eval_quad;
    request_data <= eval_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= eval_valid;
    end
  end

  // seed
  logic signed [15:0] seed_ax;
  logic signed [15:0] seed_ay;
  logic signed [15:0] seed_bx;
  logic signed [15:0] seed_by;
  logic signed [16:0] seed_wx;
  logic signed [16:0] seed_wy;
  logic signed [23:0] seed_kaa;
  logic signed [23:0] seed_kab;
  logic [15:0]        seed_half_width;
  logic               seed_valid;
  logic               seed_quad;
  logic [14:0]        seed_t;
  logic [15:0]        seed_t_triple;
  logic signed [27:0] seed_k1;
  logic signed [26:0] seed_k0;

  rast_lane_seed u_seed (
    .clk(clk),
    .reset(reset),
    .in_valid(request_valid),
    .in_quad(request_quad),
    .in_data(request_data),
    .lane_x(strap_x),
    .lane_y(strap_y),
    .ax(seed_ax),
    .ay(seed_ay),
    .bx(seed_bx),
    .by(seed_by),
    .wx(seed_wx),
    .wy(seed_wy),
    .kaa(seed_kaa),
    .kab(seed_kab),
    .half_width(seed_half_width),
    .out_valid(seed_valid),
    .out_quad(seed_quad),
    .t0(seed_t),
    .t0_triple(seed_t_triple),
    .k1(seed_k1),
    .k0(seed_k0)
  );

  // newton passes
  logic signed [15:0] capsule_ax;
  logic signed [15:0] capsule_ay;
  logic signed [15:0] capsule_bx;
  logic signed [15:0] capsule_by;
  logic signed [16:0] capsule_wx;
  logic signed [16:0] capsule_wy;
  logic [15:0]        capsule_half_width;
  logic               step_valid;
  logic [14:0]        step_t;
  logic signed [15:0] step_ax;
  logic signed [15:0] step_ay;
  logic signed [15:0] step_bx;
  logic signed [15:0] step_by;
  logic signed [16:0] step_wx;
  logic signed [16:0] step_wy;
  logic [15:0]        step_half_width;

  rast_lane_step u_step (
    .clk(clk),
    .reset(reset),
    .seed_ax(seed_ax),
    .seed_ay(seed_ay),
    .seed_bx(seed_bx),
    .seed_by(seed_by),
    .seed_wx(seed_wx),
    .seed_wy(seed_wy),
    .seed_kaa(seed_kaa),
    .seed_kab(seed_kab),
    .seed_half_width(seed_half_width),
    .new_valid(seed_valid && seed_quad),
    .new_t(seed_t),
    .new_t_triple(seed_t_triple),
    .new_k1(seed_k1),
    .new_k0(seed_k0),
    .capsule_ax(capsule_ax),
    .capsule_ay(capsule_ay),
    .capsule_bx(capsule_bx),
    .capsule_by(capsule_by),
    .capsule_wx(capsule_wx),
    .capsule_wy(capsule_wy),
    .capsule_half_width(capsule_half_width),
    .done_valid(step_valid),
    .done_t(step_t),
    .done_ax(step_ax),
    .done_ay(step_ay),
    .done_bx(step_bx),
    .done_by(step_by),
    .done_wx(step_wx),
    .done_wy(step_wy),
    .done_half_width(step_half_width)
  );

  // curve point and offset
  logic               point_valid;
  logic [17:0]        point_x;
  logic signed [17:0] point_y;
  logic [15:0]        point_half_width;

  rast_lane_point u_point (
    .clk(clk),
    .reset(reset),
    .capsule_valid(seed_valid && !seed_quad),
    .capsule_t(seed_t),
    .capsule_ax(capsule_ax),
    .capsule_ay(capsule_ay),
    .capsule_bx(capsule_bx),
    .capsule_by(capsule_by),
    .capsule_wx(capsule_wx),
    .capsule_wy(capsule_wy),
    .capsule_half_width(capsule_half_width),
    .quad_valid(step_valid),
    .quad_t(step_t),
    .quad_ax(step_ax),
    .quad_ay(step_ay),
    .quad_bx(step_bx),
    .quad_by(step_by),
    .quad_wx(step_wx),
    .quad_wy(step_wy),
    .quad_half_width(step_half_width),
    .out_valid(point_valid),
    .out_x(point_x),
    .out_y(point_y),
    .out_half_width(point_half_width)
  );

  // magnitude
  logic               cordic_valid;
  logic signed [23:0] cordic_magnitude;
  logic [15:0]        cordic_half_width;

  rast_lane_cordic u_cordic (
    .clk(clk),
    .reset(reset),
    .in_valid(point_valid),
    .in_x(point_x),
    .in_y(point_y),
    .in_half_width(point_half_width),
    .out_valid(cordic_valid),
    .out_magnitude(cordic_magnitude),
    .out_half_width(cordic_half_width)
  );

  // register ring and profile
  logic        profile_write;
  logic [4:0]  profile_address;
  logic [31:0] profile_data;
  logic        profile_valid;
  logic [7:0]  profile_coverage;

  rast_lane_ring u_ring (
    .clk(clk),
    .core_reset_n(reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .lane_x(lane_x),
    .lane_y(lane_y),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .write(profile_write),
    .write_address(profile_address),
    .write_data(profile_data)
  );

  rast_lane_profile u_profile (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(profile_write),
    .write_address(profile_address),
    .write_data(profile_data),
    .in_valid(cordic_valid),
    .in_magnitude(cordic_magnitude),
    .in_half_width(cordic_half_width),
    .out_valid(profile_valid),
    .out_coverage(profile_coverage)
  );

  // output pins
  always_ff @(posedge clk) begin
    if (reset) begin
      cov_valid <= 1'b0;
    end else begin
      cov_valid <= profile_valid;
    end
  end

  always_ff @(posedge clk) begin
    cov <= profile_coverage;
  end

endmodule
