module rast_top_ring
  import rast_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_port_rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_core_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        chain_out_valid,
  output logic [31:0] chain_out_data,
  input  logic        chain_in_valid,
  input  logic [31:0] chain_in_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ring_rst_n,
  input  logic        stopped,
  input  logic        clear_busy,
  output logic        core_hold,
  output logic        clear_write,
  output logic [31:0] clear_color
);

  localparam logic [7:0] CONTROL = 8'd0;
  localparam logic [7:0] CLEAR_COLOR = 8'd1;
  localparam logic [7:0] STATUS = 8'd2;

  logic        hold;
  logic        hold_level;
  logic        hold_seen;
  logic        stopped_seen;
  logic        stopped_view;
  logic        fill_seen;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        top_idle;
  logic [31:0] color_copy;
  logic        release_in_flight;
  logic [4:0]  controls_in_flight;
  logic [4:0]  controls_ahead;
  logic        exit_control;

  assign stopped_view = hold_level && hold_seen && stopped_seen;
  assign top_idle = !request && !acknowledge_seen;

  // pin registers
  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // entry node
  logic        entry_data_phase;
  logic        entry_header;
  logic        entry_data;
  logic        entry_write;
  logic [4:0]  entry_node;
  logic [7:0]  entry_address;
  logic        entry_top;
  logic        lane_write;
  logic        control_header;
  logic        color_header;
  logic        read_header;
  logic        writes_open;
  logic        color_busy;
  logic        lane_blocked;
  logic        color_blocked;
  logic        color_refused;
  logic        color_taken;
  logic        control_refused;
  logic        control_taken;
  logic [31:0] entry_bits;

  assign entry_header = in_valid && !entry_data_phase;
  assign entry_data = in_valid && entry_data_phase;
  assign entry_write = in_data[RING_WRITE];
  assign entry_node = in_data[28:24];
  assign entry_address = in_data[23:16];
  assign entry_top = entry_node == 5'(RING_NODE_TOP);
  assign lane_write = entry_header && entry_write && (entry_node < 5'(LANES) || entry_node == 5'(RING_NODE_ALL));
  assign control_header = entry_header && entry_write && entry_top && entry_address == CONTROL;
  assign color_header = entry_header && entry_write && entry_top && entry_address == CLEAR_COLOR;
  assign read_header = entry_header && !entry_write && entry_top && entry_address <= STATUS;

  // writes wait for the stop, and a write behind a release still in the ring
  // is turned away because the dispatcher may restart before it lands
  assign writes_open = hold && stopped_view;
  assign color_busy = release_in_flight || !ring_core_rst_n || fill_seen || !top_idle;
  assign lane_blocked = lane_write && !(writes_open && !release_in_flight);
  assign color_blocked = color_header && !writes_open;
  assign color_refused = color_header && writes_open && color_busy;
  assign color_taken = color_header && writes_open && !color_busy;
  assign control_refused = control_header && release_in_flight;
  assign control_taken = control_header && !release_in_flight;

  always_comb begin
    entry_bits = 32'd0;
    entry_bits[RING_BLOCKED] = lane_blocked || color_blocked;
    entry_bits[RING_REFUSED] = color_refused || control_refused;
    entry_bits[RING_TAKEN] = color_taken || read_header;
  end

  // data word actions
  logic       pending_read;
  logic [1:0] pending_address;
  logic       pending_color;
  logic       pending_control;
  logic       hold_set;
  logic       release_enter;
  logic       color_take;

  // a control header that reaches the exit before its data word has entered
  // is refused there, and its data word is then ignored, so that a writer that
  // pauses between the words sends the packet again and the exit never waits
  // for a header that has already left
  logic control_waiting;
  logic control_expire;
  logic control_void;
  logic control_live;

  assign control_waiting = pending_control && entry_data_phase;
  assign control_expire = exit_control && control_waiting && controls_in_flight == 5'd1;
  assign control_live = pending_control && !control_void && !control_expire;
  assign hold_set = entry_data && control_live && in_data[0];
  assign release_enter = entry_data && control_live && !in_data[0];
  assign color_take = entry_data && pending_color;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      entry_data_phase <= 1'b0;
      pending_read <= 1'b0;
      pending_color <= 1'b0;
      pending_control <= 1'b0;
      control_void <= 1'b0;
      chain_out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        entry_data_phase <= !entry_data_phase;
      end
      if (entry_header) begin
        pending_read <= read_header;
        pending_color <= color_taken;
        pending_control <= control_taken;
        control_void <= 1'b0;
      end else if (control_expire) begin
        control_void <= 1'b1;
      end
      chain_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (entry_header) begin
      pending_address <= entry_address[1:0];
    end
  end

  // register reads leave in the data word
  logic [31:0] status;
  logic [31:0] read_value;

  always_comb begin
    status = 32'd0;
    status[0] = stopped_view;
    status[1] = !ring_core_rst_n;
    status[2] = hold;
    case (pending_address)
      CONTROL[1:0]: read_value = {31'd0, hold};
      CLEAR_COLOR[1:0]: read_value = color_copy;
      default: read_value = status;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (entry_data && pending_read) begin
      chain_out_data <= read_value;
    end else begin
      chain_out_data <= in_data | (entry_header ? entry_bits : 32'd0);
    end
  end

  // exit node
  // a release is recognised only when its data word passes the entry, and the
  // exit finds its header by counting the hold writes taken ahead of it
  logic exit_data_phase;
  logic exit_release;
  logic release_allowed;
  logic hold_clear;
  logic [31:0] exit_bits;

  assign exit_control = chain_in_valid && !exit_data_phase && chain_in_data[RING_WRITE] && chain_in_data[28:24] == 5'(RING_NODE_TOP) && chain_in_data[23:16] == CONTROL && !chain_in_data[RING_REFUSED];
  assign exit_release = exit_control && release_in_flight && controls_ahead == 5'd0;
  assign release_allowed = !chain_in_data[RING_BUSY] && top_idle;
  assign hold_clear = exit_release && release_allowed;

  always_comb begin
    exit_bits = 32'd0;
    exit_bits[RING_TAKEN] = exit_control && !control_expire && (!exit_release || release_allowed);
    exit_bits[RING_REFUSED] = control_expire || (exit_release && !release_allowed);
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      exit_data_phase <= 1'b0;
      controls_in_flight <= 5'd0;
      controls_ahead <= 5'd0;
      release_in_flight <= 1'b0;
    end else begin
      if (chain_in_valid) begin
        exit_data_phase <= !exit_data_phase;
      end
      controls_in_flight <= controls_in_flight + 5'(control_taken) - 5'(exit_control);
      if (release_enter) begin
        release_in_flight <= 1'b1;
        controls_ahead <= controls_in_flight - 5'd1 - 5'(exit_control);
      end else if (exit_release) begin
        release_in_flight <= 1'b0;
      end else if (exit_control && release_in_flight) begin
        controls_ahead <= controls_ahead - 5'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_port_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_rst_n && chain_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= chain_in_data | exit_bits;
  end

  // ring-domain registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold <= 1'b0;
    end else if (hold_set) begin
      hold <= 1'b1;
    end else if (hold_clear) begin
      hold <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      color_copy <= 32'd0;
    end else if (color_take) begin
      color_copy <= in_data;
    end
  end

  // the hold level changes only after the core has echoed the previous level,
  // because a stopped report from an earlier hold must not be trusted
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_level <= 1'b0;
    end else if (hold && !hold_seen) begin
      hold_level <= 1'b1;
    end else if (!hold && hold_seen) begin
      hold_level <= 1'b0;
    end
  end

  rast_sync u_hold_sync (
    .clk(clk),
    .d(hold_level),
    .q(core_hold)
  );

  rast_sync u_hold_echo_sync (
    .clk(ring_clk),
    .d(core_hold),
    .q(hold_seen)
  );

  rast_sync u_stopped_sync (
    .clk(ring_clk),
    .d(stopped),
    .q(stopped_seen)
  );

  rast_sync u_fill_sync (
    .clk(ring_clk),
    .d(clear_busy),
    .q(fill_seen)
  );

  // clear color handshake, ring side
  logic [31:0] write_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_core_rst_n) begin
      request <= 1'b0;
    end else if (color_take) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (color_take) begin
      write_data <= in_data;
    end
  end

  rast_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // clear color handshake, core side
  // after either reset the core writes only once it has seen the request low,
  // because a request left over from before the reset must not be replayed
  logic request_seen;
  logic armed;
  logic color_update;

  rast_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign color_update = request_seen && !acknowledge && armed;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_ring_rst_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      if (!request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_write <= 1'b0;
      clear_color <= 32'd0;
    end else begin
      clear_write <= color_update;
      if (color_update) begin
        clear_color <= write_data;
      end
    end
  end

endmodule
