// Pipelined signed multiplier, 18 x 18
module start_mult (
  input  wire               clk,
  input  wire signed [17:0] a,
  input  wire signed [17:0] b,
  output reg  signed [35:0] product
);

  reg signed [17:0] a_q;
  reg signed [17:0] b_q;
  reg signed [24:0] part_low;
  reg signed [24:0] part_mid;
  reg signed [23:0] part_high;

  // register the operands
  always @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // form three partial products from 6-bit slices of b
  always @(posedge clk) begin
    part_low <= a_q * $signed({1'b0, b_q[5:0]});
    part_mid <= a_q * $signed({1'b0, b_q[11:6]});
    part_high <= a_q * $signed(b_q[17:12]);
  end

  // add the shifted partial products
  always @(posedge clk) begin
    product <= {{11{part_low[24]}}, part_low}
             + {{5{part_mid[24]}}, part_mid, 6'd0}
             + {part_high, 12'd0};
  end

endmodule
