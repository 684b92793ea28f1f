module rast_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // assertion is synchronized as well because the kit has no scan flop with
  // an asynchronous reset, and the input must stay low long enough to be sampled
  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], reset_in_n};
  end

  assign reset_out_n = stages[2] || test_mode;

endmodule
