module rast_back_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        comp_start,
  input  logic        comp_tile_end,
  input  logic        refill_start,
  input  logic [31:0] clear_color,
  input  logic        accum_idle,
  input  logic        composite_busy,
  input  logic        stream_busy,
  output logic        compositing,
  output logic        stream_start,
  output logic        filling,
  output logic [7:0]  fill_address,
  output logic [31:0] clear_word,
  output logic        back_busy,
  output logic        tile_dirty
);

  logic draining;
  logic streaming;
  logic fill_request;
  logic comp_request;
  logic tile_end;
  logic idle;
  logic fill_begin;
  logic fill_end;
  logic drain_begin;
  logic composite_begin;
  logic composite_end;
  logic stream_begin;
  logic stream_end;
  logic filling_next;
  logic draining_next;
  logic compositing_next;
  logic streaming_next;
  logic fill_request_next;
  logic comp_request_next;

  // a request that arrives while the back end is busy waits for it
  assign idle = !filling && !draining && !compositing && !streaming;
  assign fill_begin = idle && fill_request;
  assign fill_end = filling && fill_address == 8'd255;
  assign drain_begin = idle && !fill_request && comp_request;
  assign composite_begin = draining && accum_idle;
  assign composite_end = compositing && !composite_busy;
  assign stream_begin = composite_end && tile_end;
  assign stream_end = streaming && !stream_busy;

  assign filling_next = fill_begin || (filling && !fill_end);
  assign draining_next = drain_begin || (draining && !composite_begin);
  assign compositing_next = composite_begin || (compositing && !composite_end);
  assign streaming_next = stream_begin || (streaming && !stream_end);
  assign fill_request_next = refill_start || (fill_request && !fill_begin);
  assign comp_request_next = comp_start || (comp_request && !drain_begin);

  // every core reset starts a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b1;
      draining <= 1'b0;
      compositing <= 1'b0;
      streaming <= 1'b0;
      fill_request <= 1'b0;
      comp_request <= 1'b0;
      fill_address <= '0;
      back_busy <= 1'b1;
      tile_dirty <= 1'b0;
    end else begin
      filling <= filling_next;
      draining <= draining_next;
      compositing <= compositing_next;
      streaming <= streaming_next;
      fill_request <= fill_request_next;
      comp_request <= comp_request_next;
      if (filling) begin
        fill_address <= fill_address + 8'd1;
      end
      back_busy <= filling_next || draining_next || compositing_next || streaming_next || fill_request_next || comp_request_next;
      if (drain_begin) begin
        tile_dirty <= 1'b1;
      end else if (fill_begin || stream_begin) begin
        tile_dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comp_start) begin
      tile_end <= comp_tile_end;
    end
  end

  assign stream_start = stream_begin;

  // the clear color follows the register except during a stream, which keeps the value from its start
  always_ff @(posedge clk) begin
    if (!streaming) begin
      clear_word <= clear_color;
    end
  end

  // the paint of a waiting path is held in one register
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(comp_start && (comp_request || draining || compositing)));
    end
  end

endmodule
