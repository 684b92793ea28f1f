module rast_composite (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         comp_start,
  input  logic [31:0]  comp_paint,
  input  logic         compositing,
  output logic         busy,
  input  logic         block_valid,
  input  logic [6:0]   block_index,
  input  logic         blocks_left,
  output logic         block_take,
  output logic         cov_read,
  output logic [6:0]   cov_read_block,
  input  logic [127:0] cov_read_data,
  output logic         read_valid,
  output logic         read_macro,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,
  output logic         write_valid,
  output logic         write_macro,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  logic         pipeline_clk;
  logic [31:0]  paint;
  logic         phase;
  logic         launch;
  logic         current_valid;
  logic [6:0]   current_block;
  logic         upward;
  logic [1:0]   step;
  logic [1:0]   row;
  logic [1:0]   lead_valid;
  logic [1:0]   lead_row;
  logic [1:0]   lead_macro;
  logic [7:0]   lead_address [2];
  logic [31:0]  cov_row;
  logic [31:0]  cov_delayed [2];
  logic [63:0]  alpha_product;
  logic [31:0]  inverse;
  logic [31:0]  inverse_delayed;
  logic [127:0] destination;
  logic [255:0] color_product;
  logic [191:0] paint_product;
  logic [2:0]   tag_valid;
  logic [2:0]   tag_macro;
  logic [7:0]   tag_address [3];

  // a * b / 255 rounded half up, split over two stages
  function automatic logic [15:0] product(input logic [7:0] a, input logic [7:0] b);
    product = a * b + 16'd128;
  endfunction

  function automatic logic [7:0] divide(input logic [15:0] x);
    logic [15:0] y;
    y = x + {8'd0, x[15:8]};
    divide = y[15:8];
  endfunction

  // paint of the waiting path
  always_ff @(posedge clk) begin
    if (comp_start) begin
      paint <= comp_paint;
    end
  end

  // reads take the macro given by the cycle parity, so the writes three cycles behind take the other one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // the datapath is clocked only while compositing
  rast_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (compositing),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // block sequence
  assign launch = compositing && block_valid && (!current_valid || step == 2'd3);
  assign block_take = launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      step <= '0;
    end else if (launch) begin
      current_valid <= 1'b1;
      step <= '0;
    end else begin
      if (step == 2'd3) begin
        current_valid <= 1'b0;
      end
      if (current_valid) begin
        step <= step + 2'd1;
      end
    end
  end

  // upward when the block's first row lies in the macro read three cycles after the launch
  always_ff @(posedge pipeline_clk) begin
    if (launch) begin
      current_block <= block_index;
      upward <= block_index[0] ^ phase;
    end
  end

  // coverage read two cycles ahead of the color-buffer read
  assign row = upward ? step : ~step;
  assign cov_read = current_valid;
  assign cov_read_block = current_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= '0;
    end else begin
      lead_valid <= {lead_valid[0], current_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    lead_row <= row;
    lead_macro <= {lead_macro[0], current_block[0] ^ row[0]};
    lead_address[0] <= {current_block[6:4], row, current_block[3:1]};
    lead_address[1] <= lead_address[0];
    cov_row <= cov_read_data[32*lead_row +: 32];
  end

  // color-buffer read of one block row
  assign read_valid = lead_valid[1];
  assign read_macro = lead_macro[1];
  assign read_address = lead_address[1];

  // source alpha
  always_ff @(posedge pipeline_clk) begin
    for (int k = 0; k < 4; k++) begin
      alpha_product[16*k +: 16] <= product(paint[31:24], cov_row[8*k +: 8]);
      inverse[8*k +: 8] <= ~divide(alpha_product[16*k +: 16]);
    end
    cov_delayed[0] <= cov_row;
    cov_delayed[1] <= cov_delayed[0];
    inverse_delayed <= inverse;
    destination <= read_data;
  end

  // destination and source color products
  always_ff @(posedge pipeline_clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        color_product[64*k + 16*c +: 16] <= product(destination[32*k + 8*c +: 8], inverse[8*k +: 8]);
      end
      for (int c = 0; c < 3; c++) begin
        paint_product[48*k + 16*c +: 16] <= product(paint[8*c +: 8], cov_delayed[1][8*k +: 8]);
      end
    end
  end

  // saturating sum
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        logic [7:0] source;
        logic [8:0] sum;
        if (c == 3) begin
          source = ~inverse_delayed[8*k +: 8];
        end else begin
          source = divide(paint_product[48*k + 16*c +: 16]);
        end
        sum = {1'b0, source} + {1'b0, divide(color_product[64*k + 16*c +: 16])};
        write_data[32*k + 8*c +: 8] = sum[8] ? 8'hff : sum[7:0];
      end
    end
  end

  // write-back three cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    tag_macro <= {tag_macro[1:0], read_macro};
    tag_address[0] <= read_address;
    tag_address[1] <= tag_address[0];
    tag_address[2] <= tag_address[1];
  end

  assign write_valid = tag_valid[2];
  assign write_macro = tag_macro[2];
  assign write_address = tag_address[2];

  assign busy = blocks_left || block_valid || current_valid || |lead_valid || |tag_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && write_valid && read_macro == write_macro));
      assert (!(read_valid && read_macro != phase));
    end
  end

endmodule
