// Partition adder
module bf_part_sum #(
  parameter LANES = 8
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               start,
  input  wire [LANES-1:0]   part_valid,
  input  wire [LANES*24-1:0] part_data,
  input  wire [LANES-1:0]   window_error,
  input  wire [LANES-1:0]   beat_overflow,
  input  wire               step_overflow,
  output reg                ps_valid,
  output reg  [2:0]         ps_line,
  output reg  [25:0]        ps_data,
  output reg  [1:0]         ps_error
);

  localparam integer LAST_LINE_INDEX = LANES - 1;
  localparam [2:0]   LAST_LINE = LAST_LINE_INDEX[2:0];

  // Lane FIFOs, bypassed by the last arrival
  wire [LANES-1:0]    fifo_empty;
  wire [LANES-1:0]    fifo_full;
  wire [LANES*24-1:0] fifo_head;
  wire [LANES-1:0]    available = ~fifo_empty | part_valid;
  wire                fire = &available;
  wire [LANES-1:0]    fifo_pop = {LANES{fire}} & ~fifo_empty;
  wire [LANES-1:0]    fifo_push = part_valid & ~({LANES{fire}} & fifo_empty);
  wire [LANES-1:0]    fifo_overflow = fifo_push & fifo_full & ~fifo_pop;

  // Empty the FIFOs at time zero, so that a partial dropped in an earlier acquisition leaves no lane behind
  wire fifo_rst_n = rst_n && !start;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_fifo
      lane_fifo #(
        .WIDTH (24),
        .DEPTH (16)
      ) u_fifo (
        .clk       (clk),
        .rst_n     (fifo_rst_n),
        .scan_en   (scan_en),
        .push      (fifo_push[lane] && !fifo_overflow[lane]),
        .push_data (part_data[lane*24 +: 24]),
        .pop       (fifo_pop[lane]),
        .head      (fifo_head[lane*24 +: 24]),
        .empty     (fifo_empty[lane]),
        .full      (fifo_full[lane])
      );
    end
  endgenerate

  // Reduce the eight operands to carry-save form, so the port stage holds the only carry chain
  reg [26:0] operand [0:7];
  reg [26:0] level1_sum0;
  reg [26:0] level1_carry0;
  reg [26:0] level1_sum1;
  reg [26:0] level1_carry1;
  reg [26:0] level2_sum0;
  reg [26:0] level2_carry0;
  reg [26:0] level2_sum1;
  reg [26:0] level2_carry1;
  reg [26:0] level3_sum;
  reg [26:0] level3_carry;
  reg [26:0] reduced_sum;
  reg [26:0] reduced_carry;
  reg [26:0] saved_sum;
  reg [26:0] saved_carry;
  reg        sum_valid;

  integer index;
  reg [23:0] selected;

  always @(*) begin
    for (index = 0; index < 8; index = index + 1) begin
      operand[index] = 27'd0;
    end
    for (index = 0; index < LANES; index = index + 1) begin
      selected = fifo_empty[index] ? part_data[index*24 +: 24] : fifo_head[index*24 +: 24];
      operand[index] = {{3{selected[23]}}, selected};
    end

    level1_sum0 = operand[0] ^ operand[1] ^ operand[2];
    level1_carry0 = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
    level1_sum1 = operand[3] ^ operand[4] ^ operand[5];
    level1_carry1 = ((operand[3] & operand[4]) | (operand[3] & operand[5]) | (operand[4] & operand[5])) << 1;

    level2_sum0 = level1_sum0 ^ level1_carry0 ^ level1_sum1;
    level2_carry0 = ((level1_sum0 & level1_carry0) | (level1_sum0 & level1_sum1)
                     | (level1_carry0 & level1_sum1)) << 1;
    level2_sum1 = level1_carry1 ^ operand[6] ^ operand[7];
    level2_carry1 = ((level1_carry1 & operand[6]) | (level1_carry1 & operand[7])
                     | (operand[6] & operand[7])) << 1;

    level3_sum = level2_sum0 ^ level2_carry0 ^ level2_sum1;
    level3_carry = ((level2_sum0 & level2_carry0) | (level2_sum0 & level2_sum1)
                    | (level2_carry0 & level2_sum1)) << 1;

    reduced_sum = level3_sum ^ level3_carry ^ level2_carry1;
    reduced_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry1)
                     | (level3_carry & level2_carry1)) << 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= fire;
    end
  end

  always @(posedge clk) begin
    if (fire) begin
      saved_sum <= reduced_sum;
      saved_carry <= reduced_carry;
    end
  end

  // Output port registers
  /* verilator lint_off UNUSEDSIGNAL */
  wire [26:0] partition_sum = saved_sum + saved_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         [2:0]  line_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_line <= 3'd0;
      ps_error <= 2'b00;
      line_count <= 3'd0;
    end else begin
      ps_valid <= sum_valid;
      ps_error <= {|fifo_overflow || |beat_overflow || step_overflow, |window_error};
      if (sum_valid) begin
        ps_line <= line_count;
      end
      if (start) begin
        line_count <= 3'd0;
      end else if (sum_valid) begin
        line_count <= line_count == LAST_LINE ? 3'd0 : line_count + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (sum_valid) begin
      ps_data <= partition_sum[26:1];
    end
  end

endmodule
