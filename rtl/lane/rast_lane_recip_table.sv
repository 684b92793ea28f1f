module rast_lane_recip_table (
  input  logic [5:0]  index,
  output logic [15:0] value,
  output logic [9:0]  slope
);

  // entry i is 2^22 / (64 + i) rounded, entry 0 saturates at 65535, and a 65th
  // entry gives the last slope.
  function automatic int reciprocal(input int i);
    return ((1 << 23) + 64 + i) / (2 * (64 + i));
  endfunction

  function automatic logic [64*16-1:0] value_table();
    logic [64*16-1:0] table_bits;
    for (int i = 0; i < 64; i++) begin
      table_bits[i*16 +: 16] = (reciprocal(i) > 65535) ? 16'hffff : 16'(reciprocal(i));
    end
    return table_bits;
  endfunction

  function automatic logic [64*10-1:0] slope_table();
    logic [64*10-1:0] table_bits;
    for (int i = 0; i < 64; i++) begin
      table_bits[i*10 +: 10] = 10'(reciprocal(i) - reciprocal(i + 1));
    end
    return table_bits;
  endfunction

  localparam logic [64*16-1:0] VALUES = value_table();
  localparam logic [64*10-1:0] SLOPES = slope_table();

  assign value = VALUES[index*16 +: 16];
  assign slope = SLOPES[index*10 +: 10];

endmodule
