module rast_collect
  import rast_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue_valid,
  input  logic                  issue_quad,
  input  logic [6:0]            issue_block,
  input  logic [LANES-1:0]      cov_valid,
  input  logic [LANES-1:0][7:0] cov,
  output logic                  acc_valid,
  output logic [6:0]            acc_block,
  output logic [8*LANES-1:0]    acc_cov,
  output logic                  in_flight
);

  // quadratic tags enter at the head and capsule tags at the stage that a
  // quadratic issued one Newton run earlier has reached
  localparam int TAG_STAGES = BROADCAST_STAGES + LANE_QUAD_LATENCY + RETURN_STAGES;
  localparam int CAPSULE_STAGE = LANE_QUAD_LATENCY - LANE_CAPSULE_LATENCY;
  localparam int RESULT_STAGE = TAG_STAGES - 1 - RETURN_STAGES;

  // coverage return
  logic [8*LANES-1:0] return_cov;

  always_ff @(posedge clk) begin
    return_cov <= cov;
    acc_cov <= return_cov;
  end

  // tag delay line
  logic [TAG_STAGES-1:0]      tag_valid;
  logic [TAG_STAGES-1:0][6:0] tag_block;
  logic                       quad_issue;
  logic                       capsule_issue;

  assign quad_issue = issue_valid && issue_quad;
  assign capsule_issue = issue_valid && !issue_quad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], quad_issue};
      if (capsule_issue) begin
        tag_valid[CAPSULE_STAGE] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_block <= {tag_block[TAG_STAGES-2:0], issue_block};
    if (capsule_issue) begin
      tag_block[CAPSULE_STAGE] <= issue_block;
    end
  end

  assign acc_valid = tag_valid[TAG_STAGES-1];
  assign acc_block = tag_block[TAG_STAGES-1];
  assign in_flight = |tag_valid;

  // every result meets a tag and every tag a result, in all lanes at once
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (cov_valid == {LANES{tag_valid[RESULT_STAGE]}});
      assert (!(capsule_issue && tag_valid[CAPSULE_STAGE-1]));
    end
  end

endmodule
