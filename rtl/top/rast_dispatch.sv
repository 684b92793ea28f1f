module rast_dispatch
  import rast_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  bank_closed,
  input  logic [1:0][7:0]             bank_last,
  output logic                        list_read,
  output logic                        list_bank,
  output logic [7:0]                  list_address,
  output logic                        list_release,
  input  logic [1:0][RECORD_BITS-1:0] list_data,
  output logic                        issue_valid,
  output logic                        issue_quad,
  output logic [EVAL_BITS-1:0]        issue_data,
  input  logic                        in_flight,
  output logic                        comp_start,
  output logic [31:0]                 comp_paint,
  output logic                        comp_tile_end,
  output logic                        refill_start,
  input  logic                        back_busy,
  input  logic                        tile_dirty,
  input  logic                        fill_done,
  input  logic                        filling,
  input  logic                        core_hold,
  input  logic                        clear_write,
  output logic                        stopped,
  output logic                        clear_busy
);

  localparam int KEPT_BITS = REC_TILE_END + 1;
  localparam int MERGE_SLOTS = NEWTON_PASSES * STEP_DEPTH / 3;

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    SETTLE,
    STOP
  } state_t;

  // record prefetch
  logic                 read_bank;
  logic [7:0]           read_address;
  logic                 fetch_valid;
  logic                 fetch_bank;
  logic [KEPT_BITS-1:0] fetched;
  logic                 head_valid;
  logic                 spare_valid;

  assign list_read = bank_closed[read_bank] && !spare_valid && !(head_valid && fetch_valid);
  assign list_bank = read_bank;
  assign list_address = read_address;
  assign list_release = list_read && read_address == bank_last[read_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_address <= 8'd0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= list_read;
      if (list_release) begin
        read_bank <= !read_bank;
        read_address <= 8'd0;
      end else if (list_read) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= read_bank;
  end

  assign fetched = list_data[fetch_bank][KEPT_BITS-1:0];

  // head record and block walk
  logic [KEPT_BITS-1:0] head;
  logic [KEPT_BITS-1:0] spare;
  logic [KEPT_BITS-1:0] head_next;
  logic [3:0]           block_x;
  logic [2:0]           block_y;
  logic [3:0]           first_x;
  logic [3:0]           last_x;
  logic [2:0]           first_y;
  logic [2:0]           last_y;
  logic                 marker;
  logic                 last_block;
  logic                 path_last;

  assign first_x = head[REC_BLOCK_X0 +: 4];
  assign last_x = head[REC_BLOCK_X1 +: 4];
  assign first_y = head[REC_BLOCK_Y0 +: 3];
  assign last_y = head[REC_BLOCK_Y1 +: 3];
  assign marker = first_x > last_x || first_y > last_y;
  assign last_block = block_x == last_x && block_y == last_y;
  assign path_last = head[REC_PATH_END] || head[REC_TILE_END];

  // issue slots
  logic [1:0]             phase;
  logic [MERGE_SLOTS-1:0] quad_slots;
  logic                   quad_slot;
  logic                   slot_open;
  logic                   path_started;
  logic                   walking;
  logic                   pop;
  logic                   path_done;
  logic                   head_free;
  state_t                 state;
  state_t                 state_next;

  // quadratics take only slots 0 mod 3 to keep their Newton passes apart, and
  // the slot 21 cycles after a quadratic belongs to its last pass
  assign quad_slot = phase == 2'd0;
  assign slot_open = head[REC_QUAD] ? quad_slot : !(quad_slot && quad_slots[MERGE_SLOTS-1]);
  assign walking = state == RUN && head_valid && !(core_hold && !path_started);
  assign issue_valid = walking && !marker && slot_open;
  assign pop = walking && (marker || (issue_valid && last_block));
  assign path_done = pop && path_last;
  assign head_free = !head_valid || pop;

  assign issue_quad = head[REC_QUAD];
  assign issue_data = {block_y, block_x, head[SEGMENT_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      quad_slots <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (quad_slot) begin
        quad_slots <= {quad_slots[MERGE_SLOTS-2:0], issue_valid && issue_quad};
      end
    end
  end

  // record buffer, head walked in place
  assign head_next = spare_valid ? spare : fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid || fetch_valid;
      spare_valid <= spare_valid && fetch_valid;
    end else if (fetch_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (spare_valid || fetch_valid)) begin
      head <= head_next;
    end
    if (fetch_valid && (spare_valid || !head_free)) begin
      spare <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      block_x <= head_next[REC_BLOCK_X0 +: 4];
      block_y <= head_next[REC_BLOCK_Y0 +: 3];
    end else if (issue_valid && block_x == last_x) begin
      block_x <= first_x;
      block_y <= block_y + 3'd1;
    end else if (issue_valid) begin
      block_x <= block_x + 4'd1;
    end
  end

  // path and hold sequencing
  // back_busy rises one cycle after a start pulse and is not read in the
  // first settle cycle
  logic       settle_wait;
  logic       clear_written;
  logic       release_hold;
  logic       refill;
  logic       refill_pending;

  assign release_hold = state == STOP && !core_hold;
  assign refill = release_hold && clear_written && !tile_dirty;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (core_hold && !path_started) begin
          state_next = STOP;
        end else if (path_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!in_flight) begin
          state_next = core_hold ? STOP : SETTLE;
        end
      end
      SETTLE: begin
        if (core_hold) begin
          state_next = STOP;
        end else if (!settle_wait && !back_busy && fill_done) begin
          state_next = RUN;
        end
      end
      default: begin
        if (release_hold) begin
          state_next = SETTLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      stopped <= 1'b0;
      settle_wait <= 1'b1;
      path_started <= 1'b0;
      clear_written <= 1'b0;
      comp_start <= 1'b0;
      refill_start <= 1'b0;
      refill_pending <= 1'b0;
      clear_busy <= 1'b1;
    end else begin
      state <= state_next;
      stopped <= state_next == STOP;
      settle_wait <= state_next == SETTLE && state != SETTLE;
      path_started <= (path_started || issue_valid || pop) && !path_done;
      if (clear_write) begin
        clear_written <= 1'b1;
      end else if (release_hold) begin
        clear_written <= 1'b0;
      end
      comp_start <= state == DRAIN && !in_flight;
      refill_start <= refill;
      if (refill) begin
        refill_pending <= 1'b1;
      end else if (filling) begin
        refill_pending <= 1'b0;
      end
      clear_busy <= refill || refill_pending || filling;
    end
  end

  always_ff @(posedge clk) begin
    if (path_done) begin
      comp_paint <= head[REC_PAINT +: 32];
      comp_tile_end <= head[REC_TILE_END];
    end
  end

endmodule
