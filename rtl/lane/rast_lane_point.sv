module rast_lane_point (
  input  logic               clk,
  input  logic               reset,
  input  logic               capsule_valid,
  input  logic [14:0]        capsule_t,
  input  logic signed [15:0] capsule_ax,
  input  logic signed [15:0] capsule_ay,
  input  logic signed [15:0] capsule_bx,
  input  logic signed [15:0] capsule_by,
  input  logic signed [16:0] capsule_wx,
  input  logic signed [16:0] capsule_wy,
  input  logic [15:0]        capsule_half_width,
  input  logic               quad_valid,
  input  logic [14:0]        quad_t,
  input  logic signed [15:0] quad_ax,
  input  logic signed [15:0] quad_ay,
  input  logic signed [15:0] quad_bx,
  input  logic signed [15:0] quad_by,
  input  logic signed [16:0] quad_wx,
  input  logic signed [16:0] quad_wy,
  input  logic [15:0]        quad_half_width,
  output logic               out_valid,
  output logic [17:0]        out_x,
  output logic signed [17:0] out_y,
  output logic [15:0]        out_half_width
);

  // input select
  logic               in_valid;
  logic signed [15:0] in_t;
  logic signed [15:0] in_ax;
  logic signed [15:0] in_ay;
  logic signed [15:0] in_bx;
  logic signed [15:0] in_by;
  logic signed [16:0] in_wx;
  logic signed [16:0] in_wy;
  logic [15:0]        in_half_width;

  assign in_valid = capsule_valid || quad_valid;
  assign in_t = {1'b0, quad_valid ? quad_t : capsule_t};
  assign in_ax = quad_valid ? quad_ax : capsule_ax;
  assign in_ay = quad_valid ? quad_ay : capsule_ay;
  assign in_bx = quad_valid ? quad_bx : capsule_bx;
  assign in_by = quad_valid ? quad_by : capsule_by;
  assign in_wx = quad_valid ? quad_wx : capsule_wx;
  assign in_wy = quad_valid ? quad_wy : capsule_wy;
  assign in_half_width = quad_valid ? quad_half_width : capsule_half_width;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(capsule_valid && quad_valid));
    end
  end

  // p1: h = a t + b
  logic signed [30:0] hx_sum;
  logic signed [30:0] hy_sum;

  assign hx_sum = in_ax * in_t + (31'(in_bx) <<< 14);
  assign hy_sum = in_ay * in_t + (31'(in_by) <<< 14);

  logic               p1_valid;
  logic signed [15:0] p1_t;
  logic signed [16:0] p1_hx;
  logic signed [16:0] p1_hy;
  logic signed [16:0] p1_wx;
  logic signed [16:0] p1_wy;
  logic [15:0]        p1_half_width;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_t <= in_t;
    p1_hx <= hx_sum[30:14];
    p1_hy <= hy_sum[30:14];
    p1_wx <= in_wx;
    p1_wy <= in_wy;
    p1_half_width <= in_half_width;
  end

  // p2: offset h t + c - p = h t - w
  logic signed [31:0] ox_sum;
  logic signed [31:0] oy_sum;

  assign ox_sum = p1_hx * p1_t - (32'(p1_wx) <<< 14);
  assign oy_sum = p1_hy * p1_t - (32'(p1_wy) <<< 14);

  logic               p2_valid;
  logic signed [17:0] p2_ox;
  logic signed [17:0] p2_oy;
  logic [15:0]        p2_half_width;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_ox <= ox_sum[31:14];
    p2_oy <= oy_sum[31:14];
    p2_half_width <= p1_half_width;
  end

  // p3: |ox| for the cordic
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_x <= p2_ox[17] ? 18'(-p2_ox) : 18'(p2_ox);
    out_y <= p2_oy;
    out_half_width <= p2_half_width;
  end

endmodule
