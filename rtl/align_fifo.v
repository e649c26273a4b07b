// Alignment FIFO
module align_fifo #(
  parameter WIDTH = 29,
  parameter DEPTH = 16
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             head_valid,
  output wire [WIDTH-1:0] head_data,
  output wire             full
);

  localparam COUNT_BITS = $clog2(DEPTH + 1);

  // Entries shift towards entry 0 on a pop, so the head is a register and
  // the four-input add after it sees no read multiplexer.
  reg  [COUNT_BITS-1:0] count;
  wire [DEPTH*WIDTH-1:0] stored;
  wire                  do_pop;
  wire                  do_push;
  wire [COUNT_BITS-1:0] slot;

  assign head_valid = (count != {COUNT_BITS{1'b0}});
  assign full = (count == DEPTH[COUNT_BITS-1:0]);
  assign head_data = stored[WIDTH-1:0];

  // Accept a push into a full FIFO only when the head leaves
  assign do_pop = pop && head_valid;
  assign do_push = push && (!full || do_pop);
  assign slot = do_pop ? (count - 1'b1) : count;

  // Store and shift entries
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      reg  [WIDTH-1:0] value;
      wire [WIDTH-1:0] behind;

      if (i < DEPTH - 1) begin : g_shift
        assign behind = stored[WIDTH*(i+1) +: WIDTH];
      end else begin : g_last
        assign behind = value;
      end

      assign stored[WIDTH*i +: WIDTH] = value;

      always @(posedge clk) begin
        if (do_push && (slot == i)) begin
          value <= push_data;
        end else if (do_pop) begin
          value <= behind;
        end
      end
    end
  endgenerate

  // Count entries
  always @(posedge clk) begin
    if (rst) begin
      count <= {COUNT_BITS{1'b0}};
    end else if (do_push && !do_pop) begin
      count <= count + 1'b1;
    end else if (do_pop && !do_push) begin
      count <= count - 1'b1;
    end
  end

endmodule
