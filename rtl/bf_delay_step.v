// Delay root refinement step
module bf_delay_step #(
  parameter SHIFT = 3
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               in_valid,
  input  wire [4:0]         in_addr,
  input  wire signed [16:0] in_root,
  input  wire signed [23:0] in_error,
  output reg                out_valid,
  output reg  [4:0]         out_addr,
  output reg  signed [16:0] out_root,
  output reg  signed [23:0] out_error
);

  localparam signed [23:0] DELTA = 24'sd1 << SHIFT;
  localparam signed [23:0] DELTA_SQUARE = 24'sd1 << (2 * SHIFT);

  // Try root + delta: (root + delta)^2 - root^2 = 2 root delta + delta^2
  wire signed [23:0] root_wide = {{7{in_root[16]}}, in_root};
  wire signed [23:0] trial = (root_wide <<< (SHIFT + 1)) + DELTA_SQUARE;
  wire signed [23:0] remainder = in_error - trial;
  wire               fits = !remainder[23];

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    out_addr <= in_addr;
    if (fits) begin
      out_root <= in_root + DELTA[16:0];
      out_error <= remainder;
    end else begin
      out_root <= in_root;
      out_error <= in_error;
    end
  end

endmodule
