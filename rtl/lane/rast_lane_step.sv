module rast_lane_step
  import rast_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic signed [15:0] seed_ax,
  input  logic signed [15:0] seed_ay,
  input  logic signed [15:0] seed_bx,
  input  logic signed [15:0] seed_by,
  input  logic signed [16:0] seed_wx,
  input  logic signed [16:0] seed_wy,
  input  logic signed [23:0] seed_kaa,
  input  logic signed [23:0] seed_kab,
  input  logic [15:0]        seed_half_width,
  input  logic               new_valid,
  input  logic [14:0]        new_t,
  input  logic [15:0]        new_t_triple,
  input  logic signed [27:0] new_k1,
  input  logic signed [26:0] new_k0,
  output logic signed [15:0] capsule_ax,
  output logic signed [15:0] capsule_ay,
  output logic signed [15:0] capsule_bx,
  output logic signed [15:0] capsule_by,
  output logic signed [16:0] capsule_wx,
  output logic signed [16:0] capsule_wy,
  output logic [15:0]        capsule_half_width,
  output logic               done_valid,
  output logic [14:0]        done_t,
  output logic signed [15:0] done_ax,
  output logic signed [15:0] done_ay,
  output logic signed [15:0] done_bx,
  output logic signed [15:0] done_by,
  output logic signed [16:0] done_wx,
  output logic signed [16:0] done_wy,
  output logic [15:0]        done_half_width
);

  localparam int OPERAND_BITS = 4 * 16 + 2 * 17 + 16;
  localparam logic [1:0] LAST_PASS = 2'(NEWTON_PASSES - 1);

  // the record operands wait here while the seed finishes, and then ride
  // along with every pass unchanged.
  logic [OPERAND_BITS-1:0] align1_operands;
  logic [OPERAND_BITS-1:0] align2_operands;
  logic [OPERAND_BITS-1:0] align3_operands;
  logic signed [23:0]      align1_k3;
  logic signed [23:0]      align2_k3;
  logic signed [23:0]      align3_k3;
  logic signed [23:0]      align1_k2;
  logic signed [23:0]      align2_k2;
  logic signed [23:0]      align3_k2;

  always_ff @(posedge clk) begin
    align1_operands <= {seed_ax, seed_ay, seed_bx, seed_by, seed_wx, seed_wy, seed_half_width};
    align2_operands <= align1_operands;
    align3_operands <= align2_operands;
    align1_k3 <= seed_kaa;
    align2_k3 <= align1_k3;
    align3_k3 <= align2_k3;
    align1_k2 <= seed_kab;
    align2_k2 <= align1_k2;
    align3_k2 <= align2_k2;
  end

  assign {capsule_ax, capsule_ay, capsule_bx, capsule_by, capsule_wx, capsule_wy, capsule_half_width} = align3_operands;

  logic                    s7_recirculate;
  logic                    s7_done;
  logic [1:0]              s7_pass;
  logic [14:0]             s7_t;
  logic [15:0]             s7_t_triple;
  logic signed [23:0]      s7_k3;
  logic signed [23:0]      s7_k2;
  logic signed [27:0]      s7_k1;
  logic signed [26:0]      s7_k0;
  logic [OPERAND_BITS-1:0] s7_operands;

  // entry, a pass that is due takes the slot
  logic                    entry_valid;
  logic [1:0]              entry_pass;
  logic [14:0]             entry_t;
  logic [15:0]             entry_t_triple;
  logic signed [23:0]      entry_k3;
  logic signed [23:0]      entry_k2;
  logic signed [27:0]      entry_k1;
  logic signed [26:0]      entry_k0;
  logic [OPERAND_BITS-1:0] entry_operands;

  assign entry_valid = s7_recirculate || new_valid;
  assign entry_pass = s7_recirculate ? s7_pass + 2'd1 : 2'd0;
  assign entry_t = s7_recirculate ? s7_t : new_t;
  assign entry_t_triple = s7_recirculate ? s7_t_triple : new_t_triple;
  assign entry_k3 = s7_recirculate ? s7_k3 : align3_k3;
  assign entry_k2 = s7_recirculate ? s7_k2 : align3_k2;
  assign entry_k1 = s7_recirculate ? s7_k1 : new_k1;
  assign entry_k0 = s7_recirculate ? s7_k0 : new_k0;
  assign entry_operands = s7_recirculate ? s7_operands : align3_operands;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(s7_recirculate && new_valid));
    end
  end

  // s1: u3 = k3 t + k2, v3 = 3 k3 t + 2 k2
  logic signed [15:0] entry_t_signed;
  logic signed [16:0] entry_t_triple_signed;
  logic signed [38:0] u3_sum;
  logic signed [40:0] v3_sum;

  assign entry_t_signed = {1'b0, entry_t};
  assign entry_t_triple_signed = {1'b0, entry_t_triple};
  assign u3_sum = entry_k3 * entry_t_signed + (39'(entry_k2) <<< 14);
  assign v3_sum = entry_k3 * entry_t_triple_signed + (41'(entry_k2) <<< 15);

  logic                    s1_valid;
  logic [1:0]              s1_pass;
  logic [14:0]             s1_t;
  logic signed [23:0]      s1_k3;
  logic signed [23:0]      s1_k2;
  logic signed [27:0]      s1_k1;
  logic signed [26:0]      s1_k0;
  logic [OPERAND_BITS-1:0] s1_operands;
  logic signed [24:0]      s1_u3;
  logic signed [26:0]      s1_v3;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_pass <= 2'd0;
    end else begin
      s1_valid <= entry_valid;
      s1_pass <= entry_pass;
    end
  end

  always_ff @(posedge clk) begin
    s1_t <= entry_t;
    s1_k3 <= entry_k3;
    s1_k2 <= entry_k2;
    s1_k1 <= entry_k1;
    s1_k0 <= entry_k0;
    s1_operands <= entry_operands;
    s1_u3 <= u3_sum[38:14];
    s1_v3 <= v3_sum[40:14];
  end

  // s2: u2 = u3 t + k1, gp = v3 t + k1
  logic signed [15:0] s1_t_signed;
  logic signed [41:0] u2_sum;
  logic signed [41:0] gp_sum;

  assign s1_t_signed = {1'b0, s1_t};
  assign u2_sum = s1_u3 * s1_t_signed + (42'(s1_k1) <<< 14);
  assign gp_sum = s1_v3 * s1_t_signed + (42'(s1_k1) <<< 14);

  logic                    s2_valid;
  logic [1:0]              s2_pass;
  logic [14:0]             s2_t;
  logic signed [23:0]      s2_k3;
  logic signed [23:0]      s2_k2;
  logic signed [27:0]      s2_k1;
  logic signed [26:0]      s2_k0;
  logic [OPERAND_BITS-1:0] s2_operands;
  logic signed [27:0]      s2_u2;
  logic signed [27:0]      s2_gp;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_pass <= 2'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_pass <= s1_pass;
    end
  end

  always_ff @(posedge clk) begin
    s2_t <= s1_t;
    s2_k3 <= s1_k3;
    s2_k2 <= s1_k2;
    s2_k1 <= s1_k1;
    s2_k0 <= s1_k0;
    s2_operands <= s1_operands;
    s2_u2 <= u2_sum[41:14];
    s2_gp <= gp_sum[41:14];
  end

  // s3: g = u2 t + k0, normalize gp
  logic signed [15:0] s2_t_signed;
  logic signed [42:0] g_sum;
  logic               gp_positive;
  logic [26:0]        normalized;
  logic [4:0]         leading_zeros;

  assign s2_t_signed = {1'b0, s2_t};
  assign g_sum = s2_u2 * s2_t_signed + (43'(s2_k0) <<< 14);
  assign gp_positive = !s2_gp[27] && s2_gp[26:0] != 27'd0;

  always_comb begin
    normalized = s2_gp[26:0];
    leading_zeros = 5'd0;
    if (normalized[26:11] == 16'd0) begin
      normalized = normalized << 16;
      leading_zeros[4] = 1'b1;
    end
    if (normalized[26:19] == 8'd0) begin
      normalized = normalized << 8;
      leading_zeros[3] = 1'b1;
    end
    if (normalized[26:23] == 4'd0) begin
      normalized = normalized << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normalized[26:25] == 2'd0) begin
      normalized = normalized << 2;
      leading_zeros[1] = 1'b1;
    end
    if (!normalized[26]) begin
      normalized = normalized << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  logic                    s3_valid;
  logic [1:0]              s3_pass;
  logic [14:0]             s3_t;
  logic signed [23:0]      s3_k3;
  logic signed [23:0]      s3_k2;
  logic signed [27:0]      s3_k1;
  logic signed [26:0]      s3_k0;
  logic [OPERAND_BITS-1:0] s3_operands;
  logic signed [28:0]      s3_g;
  logic                    s3_gp_positive;
  logic [4:0]              s3_exponent;
  logic [5:0]              s3_index;
  logic [8:0]              s3_fraction;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_pass <= 2'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_pass <= s2_pass;
    end
  end

  always_ff @(posedge clk) begin
    s3_t <= s2_t;
    s3_k3 <= s2_k3;
    s3_k2 <= s2_k2;
    s3_k1 <= s2_k1;
    s3_k0 <= s2_k0;
    s3_operands <= s2_operands;
    s3_g <= g_sum[42:14];
    s3_gp_positive <= gp_positive;
    s3_exponent <= 5'd26 - leading_zeros;
    s3_index <= normalized[25:20];
    s3_fraction <= normalized[19:11];
  end

  // s4: reciprocal of the normalized gp
  // value - floor(slope * fraction / 512) is taken as one rounded-up sum, to
  // keep a second carry chain out of this stage.
  logic [15:0] table_value;
  logic [9:0]  table_slope;
  logic [24:0] reciprocal_sum;

  rast_lane_recip_table u_recip_table (
    .index(s3_index),
    .value(table_value),
    .slope(table_slope)
  );

  assign reciprocal_sum = {table_value, 9'd511} - table_slope * s3_fraction;

  logic                    s4_valid;
  logic [1:0]              s4_pass;
  logic [14:0]             s4_t;
  logic signed [23:0]      s4_k3;
  logic signed [23:0]      s4_k2;
  logic signed [27:0]      s4_k1;
  logic signed [26:0]      s4_k0;
  logic [OPERAND_BITS-1:0] s4_operands;
  logic signed [28:0]      s4_g;
  logic [4:0]              s4_exponent;
  logic [15:0]             s4_reciprocal;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_pass <= 2'd0;
    end else begin
      s4_valid <= s3_valid;
      s4_pass <= s3_pass;
    end
  end

  // g is cleared when gp <= 0, which gives a zero step and leaves t as it is.
  always_ff @(posedge clk) begin
    s4_t <= s3_t;
    s4_k3 <= s3_k3;
    s4_k2 <= s3_k2;
    s4_k1 <= s3_k1;
    s4_k0 <= s3_k0;
    s4_operands <= s3_operands;
    s4_g <= s3_gp_positive ? s3_g : 29'sd0;
    s4_exponent <= s3_exponent;
    s4_reciprocal <= reciprocal_sum[24:9];
  end

  // s5: g times reciprocal
  logic signed [16:0] reciprocal_signed;
  logic signed [44:0] product;

  assign reciprocal_signed = {1'b0, s4_reciprocal};
  assign product = s4_g * reciprocal_signed;

  logic                    s5_valid;
  logic [1:0]              s5_pass;
  logic [14:0]             s5_t;
  logic signed [23:0]      s5_k3;
  logic signed [23:0]      s5_k2;
  logic signed [27:0]      s5_k1;
  logic signed [26:0]      s5_k0;
  logic [OPERAND_BITS-1:0] s5_operands;
  logic signed [44:0]      s5_product;
  logic [4:0]              s5_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s5_pass <= 2'd0;
    end else begin
      s5_valid <= s4_valid;
      s5_pass <= s4_pass;
    end
  end

  always_ff @(posedge clk) begin
    s5_t <= s4_t;
    s5_k3 <= s4_k3;
    s5_k2 <= s4_k2;
    s5_k1 <= s4_k1;
    s5_k0 <= s4_k0;
    s5_operands <= s4_operands;
    s5_product <= product;
    s5_exponent <= s4_exponent;
  end

  // s6: step = product >> (exponent + 2), clamped to 16 bits
  // the range check reads the product bits directly, so that it runs beside
  // the shifter rather than after it.
  logic signed [44:0] shifted;
  logic               out_of_range;
  logic signed [15:0] step;

  assign shifted = (s5_product >>> 2) >>> s5_exponent;

  always_comb begin
    out_of_range = 1'b0;
    for (int j = 17; j < 44; j++) begin
      if (s5_exponent <= 5'(j - 17) && s5_product[j] != s5_product[44]) begin
        out_of_range = 1'b1;
      end
    end
  end

  always_comb begin
    if (!out_of_range) begin
      step = shifted[15:0];
    end else if (s5_product[44]) begin
      step = -16'sd32768;
    end else begin
      step = 16'sd32767;
    end
  end

  logic                    s6_valid;
  logic [1:0]              s6_pass;
  logic [14:0]             s6_t;
  logic signed [23:0]      s6_k3;
  logic signed [23:0]      s6_k2;
  logic signed [27:0]      s6_k1;
  logic signed [26:0]      s6_k0;
  logic [OPERAND_BITS-1:0] s6_operands;
  logic signed [15:0]      s6_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
      s6_pass <= 2'd0;
    end else begin
      s6_valid <= s5_valid;
      s6_pass <= s5_pass;
    end
  end

  always_ff @(posedge clk) begin
    s6_t <= s5_t;
    s6_k3 <= s5_k3;
    s6_k2 <= s5_k2;
    s6_k1 <= s5_k1;
    s6_k0 <= s5_k0;
    s6_operands <= s5_operands;
    s6_step <= step;
  end

  // s7: t update, clamped to [0, 1]
  logic signed [17:0] t_difference;
  logic [14:0]        t_next;

  assign t_difference = 18'(signed'({1'b0, s6_t})) - 18'(s6_step);

  always_comb begin
    if (t_difference < 18'sd0) begin
      t_next = 15'd0;
    end else if (t_difference > 18'(T_ONE)) begin
      t_next = 15'(T_ONE);
    end else begin
      t_next = t_difference[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s7_recirculate <= 1'b0;
      s7_done <= 1'b0;
      s7_pass <= 2'd0;
    end else begin
      s7_recirculate <= s6_valid && s6_pass != LAST_PASS;
      s7_done <= s6_valid && s6_pass == LAST_PASS;
      s7_pass <= s6_pass;
    end
  end

  always_ff @(posedge clk) begin
    s7_t <= t_next;
    s7_t_triple <= 16'(t_next) + {t_next, 1'b0};
    s7_k3 <= s6_k3;
    s7_k2 <= s6_k2;
    s7_k1 <= s6_k1;
    s7_k0 <= s6_k0;
    s7_operands <= s6_operands;
  end

  assign done_valid = s7_done;
  assign done_t = s7_t;
  assign {done_ax, done_ay, done_bx, done_by, done_wx, done_wy, done_half_width} = s7_operands;

endmodule
