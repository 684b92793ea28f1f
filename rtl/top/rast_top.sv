module rast_top
  import rast_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [127:0] seg_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_last
);

  // resets
  logic                  core_port_rst_n;
  logic                  core_rst_n;
  logic                  core_ring_rst_n;
  logic [LANE_PAIRS-1:0] lane_rst_n;
  logic                  ring_port_rst_n;
  logic                  ring_logic_rst_n;
  logic                  ring_node_rst_n;
  logic                  ring_core_rst_n;
  logic [LANE_PAIRS-1:0] lane_ring_rst_n;

  rast_reset u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_port_rst_n(core_port_rst_n),
    .core_rst_n(core_rst_n),
    .core_ring_rst_n(core_ring_rst_n),
    .lane_rst_n(lane_rst_n),
    .ring_port_rst_n(ring_port_rst_n),
    .ring_logic_rst_n(ring_logic_rst_n),
    .ring_node_rst_n(ring_node_rst_n),
    .ring_core_rst_n(ring_core_rst_n),
    .lane_ring_rst_n(lane_ring_rst_n)
  );

  // segment input and segment list
  logic                       filling;
  logic                       fill_done;
  logic [1:0]                 bank_closed;
  logic [1:0][7:0]            bank_last;
  logic                       list_read;
  logic                       list_bank;
  logic [7:0]                 list_address;
  logic                       list_release;
  logic [3:0]                 sram_ce;
  logic [3:0]                 sram_we;
  logic [3:0][7:0]            sram_addr;
  logic [BEAT_BITS-1:0]       sram_wdata;
  logic [3:0][BEAT_BITS-1:0]  sram_rdata;

  rast_seg_input u_seg_input (
    .clk(clk),
    .port_rst_n(core_port_rst_n),
    .rst_n(core_rst_n),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_ready(seg_ready),
    .filling(filling),
    .fill_done(fill_done),
    .bank_closed(bank_closed),
    .bank_last(bank_last),
    .list_read(list_read),
    .list_bank(list_bank),
    .list_address(list_address),
    .list_release(list_release),
    .sram_ce(sram_ce),
    .sram_we(sram_we),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata)
  );

  for (genvar m = 0; m < 4; m++) begin : g_segment_list
    rast_sram_256x128 u_sram (
      .clk(clk),
      .ce(sram_ce[m]),
      .we(sram_we[m]),
      .addr(sram_addr[m]),
      .wdata(sram_wdata),
      .rdata(sram_rdata[m])
    );
  end

  // dispatcher
  logic                        issue_valid;
  logic                        issue_quad;
  logic [EVAL_BITS-1:0]        issue_data;
  logic                        in_flight;
  logic                        comp_start;
  logic [31:0]                 comp_paint;
  logic                        comp_tile_end;
  logic                        refill_start;
  logic                        back_busy;
  logic                        tile_dirty;
  logic                        core_hold;
  logic                        clear_write;
  logic [31:0]                 clear_color;
  logic                        stopped;
  logic                        clear_busy;

  rast_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_closed(bank_closed),
    .bank_last(bank_last),
    .list_read(list_read),
    .list_bank(list_bank),
    .list_address(list_address),
    .list_release(list_release),
    .list_data({sram_rdata[3], sram_rdata[2], sram_rdata[1], sram_rdata[0]}),
    .issue_valid(issue_valid),
    .issue_quad(issue_quad),
    .issue_data(issue_data),
    .in_flight(in_flight),
    .comp_start(comp_start),
    .comp_paint(comp_paint),
    .comp_tile_end(comp_tile_end),
    .refill_start(refill_start),
    .back_busy(back_busy),
    .tile_dirty(tile_dirty),
    .fill_done(fill_done),
    .filling(filling),
    .core_hold(core_hold),
    .clear_write(clear_write),
    .stopped(stopped),
    .clear_busy(clear_busy)
  );

  // broadcast
  logic [LANE_PAIRS-1:0]                eval_valid;
  logic [LANE_PAIRS-1:0]                eval_quad;
  logic [LANE_PAIRS-1:0][EVAL_BITS-1:0] eval_data;

  rast_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .issue_valid(issue_valid),
    .issue_quad(issue_quad),
    .issue_data(issue_data),
    .eval_valid(eval_valid),
    .eval_quad(eval_quad),
    .eval_data(eval_data)
  );

  // lanes
  // pair p holds north lane p and south lane 15 - p, which face each other
  // across the band, and the ring and scan chains run east along the north
  // row and back west along the south row
  logic [LANES:0]             ring_link_valid;
  logic [LANES:0][31:0]       ring_link_data;
  logic [LANES-1:0]           cov_valid;
  logic [LANES-1:0][7:0]      cov;
  logic [LANES-1:0][2:0]      lane_scan_in;
  logic [LANES-1:0][2:0]      lane_scan_out;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int PAIR = (k < LANE_PAIRS) ? k : LANES - 1 - k;

    rast_lane u_lane (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(lane_rst_n[PAIR]),
      .ring_rst_n(lane_ring_rst_n[PAIR]),
      .lane_x(2'(k % 4)),
      .lane_y(2'(k / 4)),
      .eval_valid(eval_valid[PAIR]),
      .eval_quad(eval_quad[PAIR]),
      .eval_data(eval_data[PAIR]),
      .cov_valid(cov_valid[k]),
      .cov(cov[k]),
      .ring_in_valid(ring_link_valid[k]),
      .ring_in_data(ring_link_data[k]),
      .ring_out_valid(ring_link_valid[k + 1]),
      .ring_out_data(ring_link_data[k + 1]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(lane_scan_in[k]),
      .scan_out(lane_scan_out[k])
    );

    // core chains through lanes 4c to 4c + 3, ring chains through each row
    if (k % 4 == 0) begin : g_core_chain_head
      assign lane_scan_in[k][0] = scan_in[k / 4];
    end else begin : g_core_chain_link
      assign lane_scan_in[k][0] = lane_scan_out[k - 1][1];
    end

    assign lane_scan_in[k][1] = lane_scan_out[k][0];

    if (k % LANE_PAIRS == 0) begin : g_ring_chain_head
      assign lane_scan_in[k][2] = scan_in[4 + k / LANE_PAIRS];
    end else begin : g_ring_chain_link
      assign lane_scan_in[k][2] = lane_scan_out[k - 1][2];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_core_chain_tail
    assign scan_out[c] = lane_scan_out[4 * c + 3][1];
  end

  assign scan_out[4] = lane_scan_out[LANE_PAIRS - 1][2];
  assign scan_out[5] = lane_scan_out[LANES - 1][2];

  // collector
  logic               acc_valid;
  logic [6:0]         acc_block;
  logic [8*LANES-1:0] acc_cov;

  rast_collect u_collect (
    .clk(clk),
    .rst_n(core_rst_n),
    .issue_valid(issue_valid),
    .issue_quad(issue_quad),
    .issue_block(issue_data[EVAL_BITS-1:EVAL_BLOCK_X]),
    .cov_valid(cov_valid),
    .cov(cov),
    .acc_valid(acc_valid),
    .acc_block(acc_block),
    .acc_cov(acc_cov),
    .in_flight(in_flight)
  );

  // register ring entry, exit and top registers
  rast_top_ring u_ring (
    .ring_clk(ring_clk),
    .ring_port_rst_n(ring_port_rst_n),
    .ring_rst_n(ring_node_rst_n),
    .ring_core_rst_n(ring_core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .chain_out_valid(ring_link_valid[0]),
    .chain_out_data(ring_link_data[0]),
    .chain_in_valid(ring_link_valid[LANES]),
    .chain_in_data(ring_link_data[LANES]),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ring_rst_n(core_ring_rst_n),
    .stopped(stopped),
    .clear_busy(clear_busy),
    .core_hold(core_hold),
    .clear_write(clear_write),
    .clear_color(clear_color)
  );

  // accumulator, compositor, color buffer and pixel output
  rast_back u_back (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_port_rst_n),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_block(acc_block),
    .acc_cov(acc_cov),
    .comp_start(comp_start),
    .comp_paint(comp_paint),
    .comp_tile_end(comp_tile_end),
    .clear_color(clear_color),
    .refill_start(refill_start),
    .back_busy(back_busy),
    .filling(filling),
    .tile_dirty(tile_dirty),
    .pix_ready(pix_ready),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_last(pix_last)
  );

endmodule
