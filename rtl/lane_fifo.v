// Lane partial FIFO
module lane_fifo #(
  parameter WIDTH = 24,
  parameter DEPTH = 16
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,
  output wire             empty,
  output wire             full
);

  localparam INDEX_BITS = $clog2(DEPTH);

  // Circular buffer: every entry has its own clock gate, so an entry costs one flop per bit
  // DEPTH must be a power of two. The pointers carry one bit above the index, which tells a full buffer from an
  // empty one when the indexes are equal.
  reg  [INDEX_BITS:0]    write_pointer;
  reg  [INDEX_BITS:0]    read_pointer;
  reg                    empty_flag;
  wire [DEPTH*WIDTH-1:0] entries;

  wire [INDEX_BITS:0] write_next = write_pointer + {{INDEX_BITS{1'b0}}, push};
  wire [INDEX_BITS:0] read_next = read_pointer + {{INDEX_BITS{1'b0}}, pop};

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] value;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_pointer[INDEX_BITS-1:0] == slot),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= push_data;
      end

      assign entries[slot*WIDTH +: WIDTH] = value;
    end
  endgenerate

  // Keep the empty flag in a flop because it selects the partition adder operands
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {(INDEX_BITS + 1){1'b0}};
      read_pointer <= {(INDEX_BITS + 1){1'b0}};
      empty_flag <= 1'b1;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      empty_flag <= write_next == read_next;
    end
  end

  assign head = entries[read_pointer[INDEX_BITS-1:0]*WIDTH +: WIDTH];
  assign empty = empty_flag;
  assign full = write_pointer == {~read_pointer[INDEX_BITS], read_pointer[INDEX_BITS-1:0]};

endmodule
