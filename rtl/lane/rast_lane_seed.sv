module rast_lane_seed
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   in_valid,
  input  logic                   in_quad,
  input  logic [EVAL_BITS-1:0]   in_data,
  input  logic [1:0]             lane_x,
  input  logic [1:0]             lane_y,
  output logic signed [15:0]     ax,
  output logic signed [15:0]     ay,
  output logic signed [15:0]     bx,
  output logic signed [15:0]     by,
  output logic signed [16:0]     wx,
  output logic signed [16:0]     wy,
  output logic signed [23:0]     kaa,
  output logic signed [23:0]     kab,
  output logic [15:0]            half_width,
  output logic                   out_valid,
  output logic                   out_quad,
  output logic [14:0]            t0,
  output logic [15:0]            t0_triple,
  output logic signed [27:0]     k1,
  output logic signed [26:0]     k0
);

  // record fields
  logic signed [15:0] record_ax;
  logic signed [15:0] record_ay;
  logic signed [15:0] record_bx;
  logic signed [15:0] record_by;
  logic signed [16:0] record_cx;
  logic signed [16:0] record_cy;
  logic signed [16:0] pixel_x;
  logic signed [16:0] pixel_y;

  assign record_ax = in_data[REC_AX +: 16];
  assign record_ay = in_data[REC_AY +: 16];
  assign record_bx = in_data[REC_BX +: 16];
  assign record_by = in_data[REC_BY +: 16];
  assign record_cx = 17'(signed'(in_data[REC_CX +: 16]));
  assign record_cy = 17'(signed'(in_data[REC_CY +: 16]));

  // pixel center, (4 * block + lane) * 32 + 16
  assign pixel_x = {6'd0, in_data[EVAL_BLOCK_X +: 4], lane_x, 5'd16};
  assign pixel_y = {7'd0, in_data[EVAL_BLOCK_Y +: 3], lane_y, 5'd16};

  // s1: offset and chord
  logic               s1_valid;
  logic               s1_quad;
  logic signed [16:0] s1_dx;
  logic signed [16:0] s1_dy;
  logic signed [23:0] s1_kbb;
  logic [15:0]        s1_seed_m;
  logic [5:0]         s1_seed_sh;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_quad <= in_quad;
    wx <= pixel_x - record_cx;
    wy <= pixel_y - record_cy;
    s1_dx <= 17'(record_ax) + 17'(record_bx);
    s1_dy <= 17'(record_ay) + 17'(record_by);
    ax <= record_ax;
    ay <= record_ay;
    bx <= record_bx;
    by <= record_by;
    kaa <= in_data[REC_KAA +: 24];
    kab <= in_data[REC_KAB +: 24];
    s1_kbb <= in_data[REC_KBB +: 24];
    s1_seed_m <= in_data[REC_SEED_M +: 16];
    s1_seed_sh <= in_data[REC_SEED_SH +: 6];
    half_width <= in_data[REC_HALF_WIDTH +: 16];
  end

  // s2: projection, k1 and k0
  // k1 = kbb - floor(aw / 32) and k0 = -floor(bw / 64) are each taken as one
  // rounded-up sum, so that their products share one adder tree.
  logic signed [32:0] k1_sum;
  logic signed [32:0] k0_sum;
  logic signed [33:0] dot;

  assign k1_sum = (33'(s1_kbb) <<< 5) + 33'sd31 - ax * wx - ay * wy;
  assign k0_sum = 33'sd63 - bx * wx - by * wy;
  assign dot = wx * s1_dx + wy * s1_dy;

  logic               s2_valid;
  logic               s2_quad;
  logic               s2_dot_positive;
  logic [32:0]        s2_dot;
  logic signed [27:0] s2_k1;
  logic signed [26:0] s2_k0;
  logic [15:0]        s2_seed_m;
  logic [5:0]         s2_seed_sh;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_quad <= s1_quad;
    s2_dot_positive <= dot > 34'sd0;
    s2_dot <= dot[32:0];
    s2_k1 <= k1_sum[32:5];
    s2_k0 <= k0_sum[32:6];
    s2_seed_m <= s1_seed_m;
    s2_seed_sh <= s1_seed_sh;
  end

  // s3: scale the projection
  logic               s3_valid;
  logic               s3_quad;
  logic               s3_dot_positive;
  logic [48:0]        s3_scaled;
  logic [5:0]         s3_seed_sh;
  logic signed [27:0] s3_k1;
  logic signed [26:0] s3_k0;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_quad <= s2_quad;
    s3_dot_positive <= s2_dot_positive;
    s3_scaled <= s2_dot * s2_seed_m;
    s3_seed_sh <= s2_seed_sh;
    s3_k1 <= s2_k1;
    s3_k0 <= s2_k0;
  end

  // s4: shift and clamp to [0, 1]
  logic [48:0] shifted;
  logic        saturated;
  logic [14:0] t_low;

  assign shifted = s3_scaled >> s3_seed_sh;
  assign saturated = shifted[48:15] != '0 || (shifted[14] && shifted[13:0] != '0);
  assign t_low = shifted[14:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_quad <= s3_quad;
    k1 <= s3_k1;
    k0 <= s3_k0;
    if (!s3_dot_positive) begin
      t0 <= 15'd0;
      t0_triple <= 16'd0;
    end else if (saturated) begin
      t0 <= 15'(T_ONE);
      t0_triple <= 16'(3 * T_ONE);
    end else begin
      t0 <= t_low;
      t0_triple <= 16'(t_low) + {t_low, 1'b0};
    end
  end

endmodule
