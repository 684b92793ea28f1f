module rast_back (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic [6:0]   acc_block,
  input  logic [127:0] acc_cov,
  input  logic         comp_start,
  input  logic [31:0]  comp_paint,
  input  logic         comp_tile_end,
  input  logic [31:0]  clear_color,
  input  logic         refill_start,
  output logic         back_busy,
  output logic         filling,
  output logic         tile_dirty,
  input  logic         pix_ready,
  output logic         pix_valid,
  output logic [127:0] pix_data,
  output logic         pix_last
);

  logic         accum_idle;
  logic         compositing;
  logic         composite_busy;
  logic         stream_start;
  logic         stream_busy;
  logic [7:0]   fill_address;
  logic [31:0]  clear_word;
  logic         block_take;
  logic         block_valid;
  logic [6:0]   block_index;
  logic         blocks_left;
  logic         cov_read;
  logic [6:0]   cov_read_block;
  logic [127:0] cov_read_data;
  logic         comp_read_valid;
  logic         comp_read_macro;
  logic [7:0]   comp_read_address;
  logic         comp_write_valid;
  logic         comp_write_macro;
  logic [7:0]   comp_write_address;
  logic [127:0] comp_write_data;
  logic         stream_read_valid;
  logic         stream_read_macro;
  logic [7:0]   stream_read_address;
  logic         stream_write_valid;
  logic         stream_write_macro;
  logic [7:0]   stream_write_address;
  logic [127:0] read_data;

  rast_back_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .comp_start     (comp_start),
    .comp_tile_end  (comp_tile_end),
    .refill_start   (refill_start),
    .clear_color    (clear_color),
    .accum_idle     (accum_idle),
    .composite_busy (composite_busy),
    .stream_busy    (stream_busy),
    .compositing    (compositing),
    .stream_start   (stream_start),
    .filling        (filling),
    .fill_address   (fill_address),
    .clear_word     (clear_word),
    .back_busy      (back_busy),
    .tile_dirty     (tile_dirty)
  );

  rast_accum u_accum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_block      (acc_block),
    .acc_cov        (acc_cov),
    .idle           (accum_idle),
    .compositing    (compositing),
    .block_take     (block_take),
    .block_valid    (block_valid),
    .block_index    (block_index),
    .blocks_left    (blocks_left),
    .cov_read       (cov_read),
    .cov_read_block (cov_read_block),
    .cov_read_data  (cov_read_data)
  );

  rast_composite u_composite (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .comp_start     (comp_start),
    .comp_paint     (comp_paint),
    .compositing    (compositing),
    .busy           (composite_busy),
    .block_valid    (block_valid),
    .block_index    (block_index),
    .blocks_left    (blocks_left),
    .block_take     (block_take),
    .cov_read       (cov_read),
    .cov_read_block (cov_read_block),
    .cov_read_data  (cov_read_data),
    .read_valid     (comp_read_valid),
    .read_macro     (comp_read_macro),
    .read_address   (comp_read_address),
    .read_data      (read_data),
    .write_valid    (comp_write_valid),
    .write_macro    (comp_write_macro),
    .write_address  (comp_write_address),
    .write_data     (comp_write_data)
  );

  rast_color_buffer u_color_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fill                 (filling),
    .fill_address         (fill_address),
    .clear_word           (clear_word),
    .comp_read_valid      (comp_read_valid),
    .comp_read_macro      (comp_read_macro),
    .comp_read_address    (comp_read_address),
    .comp_write_valid     (comp_write_valid),
    .comp_write_macro     (comp_write_macro),
    .comp_write_address   (comp_write_address),
    .comp_write_data      (comp_write_data),
    .stream_read_valid    (stream_read_valid),
    .stream_read_macro    (stream_read_macro),
    .stream_read_address  (stream_read_address),
    .stream_write_valid   (stream_write_valid),
    .stream_write_macro   (stream_write_macro),
    .stream_write_address (stream_write_address),
    .read_data            (read_data)
  );

  rast_pixel_out u_pixel_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .start         (stream_start),
    .busy          (stream_busy),
    .read_valid    (stream_read_valid),
    .read_macro    (stream_read_macro),
    .read_address  (stream_read_address),
    .read_data     (read_data),
    .write_valid   (stream_write_valid),
    .write_macro   (stream_write_macro),
    .write_address (stream_write_address),
    .pix_ready     (pix_ready),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_last      (pix_last)
  );

endmodule
