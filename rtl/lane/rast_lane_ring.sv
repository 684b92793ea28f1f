module rast_lane_ring
  import rast_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [1:0]  lane_x,
  input  logic [1:0]  lane_y,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        write,
  output logic [4:0]  write_address,
  output logic [31:0] write_data
);

  // pin registers
  logic        ring_reset_n;
  logic [3:0]  lane_index;
  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
    lane_index <= {lane_y, lane_x};
    in_data <= ring_in_data;
  end

  // reset crossings
  // test_mode holds the crossed resets inactive, so that scan alone controls
  // the flops of each domain.
  logic core_reset_n_ring;
  logic ring_reset_n_core;
  logic core_down;
  logic ring_reset;
  logic ring_down;

  rast_sync u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset_n),
    .q(core_reset_n_ring)
  );

  rast_sync u_ring_reset_sync (
    .clk(clk),
    .d(ring_reset_n),
    .q(ring_reset_n_core)
  );

  assign core_down = !core_reset_n_ring && !test_mode;
  assign ring_reset = !ring_reset_n;
  assign ring_down = !ring_reset_n_core && !test_mode;

  // packet words alternate header, data
  logic       data_phase;
  logic       header;
  logic       data_word;
  logic [4:0] node;
  logic       addressed;
  logic       lane_register;
  logic       request;
  logic       acknowledge_ring;
  logic       open;
  logic       lane_write;
  logic       take;
  logic       refuse;
  logic       answer;
  logic       take_pending;

  assign header = in_valid && !data_phase;
  assign data_word = in_valid && data_phase;
  assign node = in_data[28:24];
  assign addressed = node == {1'b0, lane_index} || node == 5'(RING_NODE_ALL);
  assign lane_register = in_data[23:21] == 3'd0;
  assign open = request || acknowledge_ring;
  assign lane_write = header && in_data[RING_WRITE] && addressed && lane_register && !in_data[RING_BLOCKED];
  assign take = lane_write && !open && !core_down;
  assign refuse = lane_write && (open || core_down);
  assign answer = header && !in_data[RING_WRITE] && addressed && lane_register;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
      data_phase <= 1'b0;
      take_pending <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      if (in_valid) begin
        data_phase <= !data_phase;
      end
      if (header) begin
        take_pending <= take;
      end
      ring_out_valid <= in_valid;
    end
  end

  // status bits ride on the header
  logic [31:0] status;

  always_comb begin
    status = 32'd0;
    status[RING_BUSY] = header && open;
    status[RING_REFUSED] = refuse;
    status[RING_TAKEN] = take || answer;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= in_data | status;
  end

  // held write, stable while the handshake is open
  always_ff @(posedge ring_clk) begin
    if (take) begin
      write_address <= in_data[20:16];
    end
    if (data_word && take_pending) begin
      write_data <= in_data;
    end
  end

  // ring side of the four-phase handshake
  logic acknowledge;

  rast_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_down) begin
      request <= 1'b0;
    end else if (data_word && take_pending) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // core side
  // the core also writes while it is in reset, so that a write that the ring
  // has taken is never lost. a repeated write carries the same held data,
  // which changes only after the ring has seen the acknowledge fall.
  logic request_core;

  rast_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n || ring_down) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign write = request_core && !acknowledge;

endmodule
