// Lane partial FIFO
module lane_fifo #(
  parameter WIDTH = 24,
  parameter DEPTH = 12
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

  localparam COUNT_BITS = $clog2(DEPTH + 1);
  localparam INDEX_BITS = $clog2(DEPTH);
  localparam [INDEX_BITS-1:0] LAST_INDEX = DEPTH - 1;

  // Circular buffer: every entry has its own clock gate, so an entry costs one flop per bit
  reg [INDEX_BITS-1:0] write_index;
  reg [INDEX_BITS-1:0] read_index;
  reg [COUNT_BITS-1:0] count;
  reg                  empty_flag;
  wire [DEPTH*WIDTH-1:0] entries;
  wire [(1 << INDEX_BITS)*WIDTH-1:0] read_table;

  wire [COUNT_BITS-1:0] count_next = count - {{(COUNT_BITS-1){1'b0}}, pop}
                                     + {{(COUNT_BITS-1){1'b0}}, push};

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] value;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_index == slot),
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
      write_index <= {INDEX_BITS{1'b0}};
      read_index <= {INDEX_BITS{1'b0}};
      count <= {COUNT_BITS{1'b0}};
      empty_flag <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index == LAST_INDEX ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == LAST_INDEX ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
      end
      count <= count_next;
      empty_flag <= count_next == {COUNT_BITS{1'b0}};
    end
  end

  // Pad the read table to every index value, so that the read is defined for all of them
  assign read_table = {{((1 << INDEX_BITS) - DEPTH)*WIDTH{1'b0}}, entries};
  assign head = read_table[read_index*WIDTH +: WIDTH];
  assign empty = empty_flag;
  assign full = count == DEPTH[COUNT_BITS-1:0];

endmodule
