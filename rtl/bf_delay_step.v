// Delay root refinement step
module bf_delay_step #(
  parameter SHIFT = 3
) (
  input  wire signed [16:0] in_root,
  input  wire signed [23:0] in_error,
  output wire signed [16:0] out_root,
  output wire signed [23:0] out_error
);

  localparam signed [23:0] DELTA = 24'sd1 << SHIFT;
  localparam signed [23:0] DELTA_SQUARE = 24'sd1 << (2 * SHIFT);

  // Try root + delta: (root + delta)^2 - root^2 = 2 root delta + delta^2
  wire signed [23:0] root_wide = {{7{in_root[16]}}, in_root};
  wire signed [23:0] trial = (root_wide <<< (SHIFT + 1)) + DELTA_SQUARE;
  wire signed [23:0] remainder = in_error - trial;
  wire               fits = !remainder[23];

  assign out_root = fits ? in_root + DELTA[16:0] : in_root;
  assign out_error = fits ? remainder : in_error;

endmodule
