module rast_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic [6:0]   acc_block,
  input  logic [127:0] acc_cov,
  output logic         idle,
  input  logic         compositing,
  input  logic         block_take,
  output logic         block_valid,
  output logic [6:0]   block_index,
  output logic         blocks_left,
  input  logic         cov_read,
  input  logic [6:0]   cov_read_block,
  output logic [127:0] cov_read_data
);

  logic         update_clk;
  logic         update_valid;
  logic [6:0]   update_block;
  logic [127:0] update_cov;
  logic         forward;
  logic         touched_hit;
  logic [127:0] forward_word;
  logic [127:0] read_word;
  logic [127:0] old_word;
  logic [127:0] new_word;
  logic [127:0] touched;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [7:0]   group_any;
  logic [2:0]   first_group;
  logic [15:0]  group_bits;
  logic [3:0]   first_bit;
  logic [6:0]   first_block;
  logic         pick;

  // read stage
  assign read_enable = acc_valid || cov_read;
  assign read_address = compositing ? cov_read_block : acc_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= acc_valid;
    end
  end

  rast_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (acc_valid),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  // the update now writing may hit the block read at this edge; the macro returns the old word then
  always_ff @(posedge update_clk) begin
    update_block <= acc_block;
    update_cov <= acc_cov;
    forward <= update_valid && update_block == acc_block;
    touched_hit <= touched[acc_block];
    forward_word <= new_word;
  end

  // bytewise maximum
  always_comb begin
    if (forward) begin
      old_word = forward_word;
    end else if (touched_hit) begin
      old_word = read_word;
    end else begin
      old_word = '0;
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (old_word[8*k +: 8] > update_cov[8*k +: 8]) begin
        new_word[8*k +: 8] = old_word[8*k +: 8];
      end else begin
        new_word[8*k +: 8] = update_cov[8*k +: 8];
      end
    end
  end

  // block rows 0 and 1, then rows 2 and 3
  rast_regfile_128x64 u_rows_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[63:0]),
    .write_enable  (update_valid),
    .write_address (update_block),
    .write_data    (new_word[63:0])
  );

  rast_regfile_128x64 u_rows_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word[127:64]),
    .write_enable  (update_valid),
    .write_address (update_block),
    .write_data    (new_word[127:64])
  );

  assign cov_read_data = read_word;
  assign idle = !acc_valid && !update_valid;

  // lowest touched block
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |touched[16*g +: 16];
    end
  end

  always_comb begin
    first_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = g[2:0];
      end
    end
  end

  assign group_bits = touched[16*first_group +: 16];

  always_comb begin
    first_bit = '0;
    for (int i = 15; i >= 0; i--) begin
      if (group_bits[i]) begin
        first_bit = i[3:0];
      end
    end
  end

  assign first_block = {first_group, first_bit};
  assign blocks_left = |group_any;
  assign pick = compositing && blocks_left && (!block_valid || block_take);

  // touched mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
    end else if (pick) begin
      touched[first_block] <= 1'b0;
    end else if (update_valid) begin
      touched[update_block] <= 1'b1;
    end
  end

  // next block for the compositor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else if (!block_valid || block_take) begin
      block_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      block_index <= first_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(acc_valid && compositing));
    end
  end

endmodule
