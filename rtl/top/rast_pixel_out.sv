module rast_pixel_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         busy,
  output logic         read_valid,
  output logic         read_macro,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,
  output logic         write_valid,
  output logic         write_macro,
  output logic [7:0]   write_address,
  input  logic         pix_ready,
  output logic         pix_valid,
  output logic [127:0] pix_data,
  output logic         pix_last
);

  logic         reading;
  logic [8:0]   beat;
  logic         blocked;
  logic [2:0]   held;
  logic         room;
  logic         arriving;
  logic         arriving_last;
  logic         load;
  logic         skid_empty;
  logic         skid_take;
  logic         skid_keep;
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic         first_clk;
  logic         second_clk;
  logic [128:0] skid_first;
  logic [128:0] skid_second;
  logic [128:0] next_beat;

  // raster read
  assign read_macro = beat[0] ^ beat[4];
  assign read_address = {beat[8:4], beat[3:1]};

  // word 15 of a row and word 0 of the next share a macro, so the clear write of one blocks the read of the other
  assign blocked = write_valid && write_macro == read_macro;

  // the output register and both skid entries must hold every read in flight if the receiver stops now
  assign held = {2'b0, pix_valid} + {1'b0, skid_count} + {2'b0, arriving};
  assign room = held < 3'd3;

  assign read_valid = reading && room && !blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      beat <= '0;
    end else if (start) begin
      reading <= 1'b1;
      beat <= '0;
    end else if (read_valid) begin
      reading <= beat != 9'd511;
      beat <= beat + 9'd1;
    end
  end

  // clear-behind write one cycle after each read, while its data arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= read_valid;
    end
  end

  assign write_valid = arriving;

  always_ff @(posedge clk) begin
    write_macro <= read_macro;
    write_address <= read_address;
    arriving_last <= beat == 9'd511;
  end

  assign busy = reading || write_valid;

  // skid buffer
  assign load = pix_ready || !pix_valid;
  assign skid_empty = skid_count == 2'd0;
  assign skid_take = load && !skid_empty;
  assign skid_keep = arriving && !(load && skid_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_keep} - {1'b0, skid_take};
      if (skid_take) begin
        skid_head <= !skid_head;
      end
      if (skid_keep) begin
        skid_tail <= !skid_tail;
      end
    end
  end

  rast_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (arriving && !skid_tail),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  rast_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (arriving && skid_tail),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    skid_first <= {arriving_last, read_data};
  end

  always_ff @(posedge second_clk) begin
    skid_second <= {arriving_last, read_data};
  end

  // output register
  assign next_beat = skid_empty ? {arriving_last, read_data} : (skid_head ? skid_second : skid_first);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_valid <= 1'b0;
    end else if (load) begin
      pix_valid <= !skid_empty || arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pix_last <= next_beat[128];
      pix_data <= next_beat[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && write_valid && read_macro == write_macro));
      assert (!(skid_keep && !skid_take && skid_count == 2'd2));
    end
  end

endmodule
