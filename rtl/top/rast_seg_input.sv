module rast_seg_input
  import rast_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_rst_n,
  input  logic                 rst_n,
  input  logic                 seg_valid,
  input  logic [BEAT_BITS-1:0] seg_data,
  output logic                 seg_ready,
  input  logic                 filling,
  output logic                 fill_done,
  output logic [1:0]           bank_closed,
  output logic [1:0][7:0]      bank_last,
  input  logic                 list_read,
  input  logic                 list_bank,
  input  logic [7:0]           list_address,
  input  logic                 list_release,
  output logic [3:0]           sram_ce,
  output logic [3:0]           sram_we,
  output logic [3:0][7:0]      sram_addr,
  output logic [BEAT_BITS-1:0] sram_wdata
);

  // pin registers
  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat;
  logic                 ready_seen;

  always_ff @(posedge clk) begin
    beat_valid <= seg_valid;
    beat <= seg_data;
    ready_seen <= seg_ready;
  end

  // beat routing
  logic                 fill_bank;
  logic                 fill_open;
  logic [7:0]           fill_address;
  logic                 beat_high;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 accept;
  logic                 accept_low;
  logic                 accept_high;
  logic                 closing;
  logic                 other_free;
  logic                 skid_load;
  logic                 skid_drain;
  logic                 write_low;
  logic                 write_high;

  assign accept = beat_valid && ready_seen;
  assign accept_low = accept && !beat_high;
  assign accept_high = accept && beat_high;
  assign closing = accept_high && (fill_address == 8'hff || beat[REC_PATH_END - BEAT_BITS] || beat[REC_TILE_END - BEAT_BITS]);
  assign other_free = !bank_closed[!fill_bank];
  assign skid_load = accept_low && !fill_open;
  assign skid_drain = skid_valid && fill_open;
  assign write_low = (accept_low && fill_open) || skid_drain;
  assign write_high = accept_high;

  // bank state
  logic       fill_bank_next;
  logic       fill_open_next;
  logic [7:0] fill_address_next;
  logic [1:0] closed_next;
  logic       beat_high_next;
  logic       skid_valid_next;

  always_comb begin
    fill_bank_next = fill_bank;
    fill_open_next = fill_open;
    fill_address_next = fill_address;
    closed_next = bank_closed;
    if (list_release) begin
      closed_next[list_bank] = 1'b0;
    end
    if (accept_high) begin
      fill_address_next = fill_address + 8'd1;
    end
    if (closing) begin
      closed_next[fill_bank] = 1'b1;
      fill_open_next = 1'b0;
    end
    if ((closing || !fill_open) && other_free) begin
      fill_bank_next = !fill_bank;
      fill_open_next = 1'b1;
      fill_address_next = 8'd0;
    end
  end

  assign beat_high_next = beat_high ^ accept;
  assign skid_valid_next = skid_load || (skid_valid && !skid_drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_open <= 1'b1;
      fill_address <= 8'd0;
      bank_closed <= 2'b00;
      beat_high <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      fill_bank <= fill_bank_next;
      fill_open <= fill_open_next;
      fill_address <= fill_address_next;
      bank_closed <= closed_next;
      beat_high <= beat_high_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      bank_last[fill_bank] <= fill_address;
    end
    if (skid_load) begin
      skid_beat <= beat;
    end
  end

  // reset fill of the color buffer
  logic fill_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_seen <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      if (filling) begin
        fill_seen <= 1'b1;
      end
      if (fill_seen && !filling) begin
        fill_done <= 1'b1;
      end
    end
  end

  // ready
  // the beat after a record that closes the bank may already be on its way
  // when ready falls, and it waits in the skid until the next bank opens
  logic ready_next;

  assign ready_next = fill_done && fill_open_next;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      seg_ready <= 1'b0;
    end else begin
      seg_ready <= ready_next;
    end
  end

  // segment list macros, low and high halves of each bank
  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic BANK = 1'(m / 2);
    localparam logic HIGH = 1'(m % 2);

    logic write;
    logic read;

    assign write = fill_bank == BANK && (HIGH ? write_high : write_low);
    assign read = list_read && list_bank == BANK;
    assign sram_ce[m] = write || read;
    assign sram_we[m] = write;
    assign sram_addr[m] = (fill_open && fill_bank == BANK) ? fill_address : list_address;

    // the dispatcher reads only closed banks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(write && read));
      end
    end
  end

  assign sram_wdata = skid_drain ? skid_beat : beat;

  // a second beat of a record always finds its bank open, and the skid is
  // loaded only when empty
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept_high && !fill_open));
      assert (!(skid_load && skid_valid));
    end
  end

endmodule
