// Iterative square root, one result bit per cycle
module start_root (
  input  wire        clk,
  input  wire        load,
  input  wire [31:0] radicand,
  output reg  [15:0] root,
  output reg  [17:0] remainder
);

  reg  [31:0] pending_bits;

  wire [31:0] bits_in = load ? radicand : pending_bits;
  wire [17:0] rem_in = load ? 18'd0 : remainder;
  wire [15:0] root_in = load ? 16'd0 : root;
  wire [19:0] trial_rem = {rem_in, bits_in[31:30]};
  wire [19:0] trial_sub = {2'b00, root_in, 2'b01};
  wire        fits = trial_rem >= trial_sub;
  // The remainder never exceeds twice the root, so 18 bits hold it.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [19:0] rem_next = fits ? trial_rem - trial_sub : trial_rem;
  /* verilator lint_on UNUSEDSIGNAL */

  // The load cycle already does the first iteration, so a root is complete
  // 16 cycles after the load.
  always @(posedge clk) begin
    pending_bits <= {bits_in[29:0], 2'b00};
    root <= {root_in[14:0], fits};
    remainder <= rem_next[17:0];
  end

endmodule
