// Lane partial FIFO
module lane_fifo #(
  parameter WIDTH = 24,
  parameter DEPTH = 12
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty,
  output wire             full
);

  localparam COUNT_BITS = $clog2(DEPTH + 1);

  // Shift register: the head is always entry 0, so it comes straight from a flop
  reg [WIDTH-1:0]      entry [0:DEPTH-1];
  reg [COUNT_BITS-1:0] count;
  reg                  empty_flag;

  wire [COUNT_BITS-1:0] count_after_pop = count - {{(COUNT_BITS-1){1'b0}}, pop};
  wire [COUNT_BITS-1:0] count_next = count_after_pop + {{(COUNT_BITS-1){1'b0}}, push};

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < DEPTH - 1; index = index + 1) begin
      if (push && count_after_pop == index[COUNT_BITS-1:0]) begin
        entry[index] <= push_data;
      end else if (pop) begin
        entry[index] <= entry[index + 1];
      end
    end
    if (push && count_after_pop == DEPTH - 1) begin
      entry[DEPTH - 1] <= push_data;
    end
  end

  // Keep the empty flag in a flop because it selects the partition adder operands
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {COUNT_BITS{1'b0}};
      empty_flag <= 1'b1;
    end else begin
      count <= count_next;
      empty_flag <= count_next == {COUNT_BITS{1'b0}};
    end
  end

  assign head = entry[0];
  assign empty = empty_flag;
  assign full = count == DEPTH[COUNT_BITS-1:0];

endmodule
