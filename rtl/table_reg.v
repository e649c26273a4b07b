// Gated table register
module table_reg #(
  parameter WIDTH = 16
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             rst_core,
  input  wire             write,
  input  wire [WIDTH-1:0] wdata,
  output reg  [WIDTH-1:0] value
);

  wire gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (write || rst_core),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The write data is forced to zero during reset, so the reset needs no
  // gate in front of every bit.
  always @(posedge gated_clk) begin
    value <= wdata;
  end

endmodule
