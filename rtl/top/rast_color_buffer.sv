module rast_color_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill,
  input  logic [7:0]   fill_address,
  input  logic [31:0]  clear_word,
  input  logic         comp_read_valid,
  input  logic         comp_read_macro,
  input  logic [7:0]   comp_read_address,
  input  logic         comp_write_valid,
  input  logic         comp_write_macro,
  input  logic [7:0]   comp_write_address,
  input  logic [127:0] comp_write_data,
  input  logic         stream_read_valid,
  input  logic         stream_read_macro,
  input  logic [7:0]   stream_read_address,
  input  logic         stream_write_valid,
  input  logic         stream_write_macro,
  input  logic [7:0]   stream_write_address,
  output logic [127:0] read_data
);

  logic [1:0]   comp_read_hit;
  logic [1:0]   comp_write_hit;
  logic [1:0]   stream_read_hit;
  logic [1:0]   stream_write_hit;
  logic [1:0]   ce;
  logic [1:0]   we;
  logic [7:0]   addr [2];
  logic [127:0] wdata;
  logic [127:0] rdata [2];
  logic         read_macro;

  // blended pixels or the clear color
  assign wdata = comp_write_valid ? comp_write_data : {4{clear_word}};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign comp_read_hit[m] = comp_read_valid && comp_read_macro == (m != 0);
    assign comp_write_hit[m] = comp_write_valid && comp_write_macro == (m != 0);
    assign stream_read_hit[m] = stream_read_valid && stream_read_macro == (m != 0);
    assign stream_write_hit[m] = stream_write_valid && stream_write_macro == (m != 0);

    assign ce[m] = comp_read_hit[m] || comp_write_hit[m] || stream_read_hit[m] || stream_write_hit[m] || fill;
    assign we[m] = comp_write_hit[m] || stream_write_hit[m] || fill;

    assign addr[m] = ({8{comp_read_hit[m]}} & comp_read_address)
                   | ({8{comp_write_hit[m]}} & comp_write_address)
                   | ({8{stream_read_hit[m]}} & stream_read_address)
                   | ({8{stream_write_hit[m]}} & stream_write_address)
                   | ({8{fill}} & fill_address);

    rast_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce[m]),
      .we    (we[m]),
      .addr  (addr[m]),
      .wdata (wdata),
      .rdata (rdata[m])
    );
  end

  // read data of the macro read at the last edge
  always_ff @(posedge clk) begin
    read_macro <= stream_read_valid ? stream_read_macro : comp_read_macro;
  end

  assign read_data = read_macro ? rdata[1] : rdata[0];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((comp_read_valid || comp_write_valid) && (stream_read_valid || stream_write_valid)));
      assert (!(fill && (comp_read_valid || comp_write_valid || stream_read_valid || stream_write_valid)));
    end
  end

endmodule
