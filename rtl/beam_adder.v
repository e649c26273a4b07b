// Beam adder
module beam_adder (
  input  wire         clk,
  input  wire         rst_ba,
  input  wire         start,
  input  wire [3:0]   ps_valid_p,
  input  wire [11:0]  ps_line_p,
  input  wire [103:0] ps_data_p,
  input  wire [7:0]   ps_error_p,
  output reg          beam_valid,
  output reg  [2:0]   beam_line,
  output reg  [23:0]  beam_data,
  output reg          beam_line7_done,
  output reg          bsum_valid,
  output reg  [2:0]   bsum_line,
  output reg  [23:0]  bsum_data,
  output reg          err_align_ovf,
  output reg          err_misalign,
  output reg          err_window,
  output reg          err_lane_fifo
);

  // Return stations
  reg [3:0]   station_valid;
  reg [11:0]  station_line;
  reg [103:0] station_data;
  reg [7:0]   station_error;

  always @(posedge clk) begin
    if (rst_ba) begin
      station_valid <= 4'd0;
      station_error <= 8'd0;
    end else begin
      station_valid <= ps_valid_p;
      station_error <= ps_error_p;
    end
  end

  always @(posedge clk) begin
    station_line <= ps_line_p;
    station_data <= ps_data_p;
  end

  // Alignment FIFOs with bypass
  wire [3:0]   head_valid;
  wire [3:0]   fifo_full;
  wire [115:0] head_entry;
  wire [3:0]   operand_valid;
  wire [115:0] operand;
  wire         fire;

  assign fire = &operand_valid;

  // Empty the FIFOs at time zero, so that a partial dropped in an earlier acquisition leaves no partition behind
  wire fifo_rst = rst_ba || start;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_part
      wire [28:0] arrival;
      wire        push;
      wire        pop;

      assign arrival = {station_line[3*p +: 3], station_data[26*p +: 26]};

      // Bypass the FIFO when it is empty and the sum fires on this arrival
      assign push = station_valid[p] && (head_valid[p] || !fire);
      assign pop = fire && head_valid[p];

      assign operand_valid[p] = head_valid[p] || station_valid[p];
      assign operand[29*p +: 29] = head_valid[p] ? head_entry[29*p +: 29] : arrival;

      align_fifo #(
        .WIDTH (29),
        .DEPTH (16)
      ) u_fifo (
        .clk        (clk),
        .rst        (fifo_rst),
        .push       (push),
        .push_data  (arrival),
        .pop        (pop),
        .head_valid (head_valid[p]),
        .head_data  (head_entry[29*p +: 29]),
        .full       (fifo_full[p])
      );
    end
  endgenerate

  // Flag overflow and misalignment
  wire [3:0] overflow;
  wire [2:0] line0;
  wire [2:0] line1;
  wire [2:0] line2;
  wire [2:0] line3;
  wire       misaligned;

  assign overflow = station_valid & fifo_full & {4{!fire}};

  assign line0 = operand[26 +: 3];
  assign line1 = operand[55 +: 3];
  assign line2 = operand[84 +: 3];
  assign line3 = operand[113 +: 3];
  assign misaligned = (line1 != line0) || (line2 != line0) || (line3 != line0);

  always @(posedge clk) begin
    if (rst_ba) begin
      err_align_ovf <= 1'b0;
      err_misalign <= 1'b0;
      err_window <= 1'b0;
      err_lane_fifo <= 1'b0;
    end else begin
      err_align_ovf <= |overflow;
      err_misalign <= fire && misaligned;
      err_window <= station_error[0] || station_error[2] || station_error[4] || station_error[6];
      err_lane_fifo <= station_error[1] || station_error[3] || station_error[5] || station_error[7];
    end
  end

  // Add the four partials
  // Add the rounding constant here too. This needs a 29-bit sum, and only
  // bits 28:4 are kept.
  wire [28:0] partial0;
  wire [28:0] partial1;
  wire [28:0] partial2;
  wire [28:0] partial3;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [28:0] sum_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign partial0 = {{3{operand[25]}}, operand[25:0]};
  assign partial1 = {{3{operand[54]}}, operand[54:29]};
  assign partial2 = {{3{operand[83]}}, operand[83:58]};
  assign partial3 = {{3{operand[112]}}, operand[112:87]};
  assign sum_next = partial0 + partial1 + partial2 + partial3 + 29'd8;

  reg        sum_valid;
  reg [2:0]  sum_line;
  reg [24:0] sum_value;

  always @(posedge clk) begin
    if (rst_ba) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= fire;
    end
  end

  always @(posedge clk) begin
    if (fire) begin
      sum_line <= line0;
      sum_value <= sum_next[28:4];
    end
  end

  // Saturate
  wire [23:0] rounded;

  assign rounded = (sum_value[24] == sum_value[23]) ? sum_value[23:0] : {sum_value[24], {23{!sum_value[24]}}};

  reg        round_valid;
  reg [2:0]  round_line;
  reg [23:0] round_data;

  always @(posedge clk) begin
    if (rst_ba) begin
      round_valid <= 1'b0;
      round_line <= 3'd0;
      round_data <= 24'd0;
    end else begin
      round_valid <= sum_valid;
      if (sum_valid) begin
        round_line <= sum_line;
        round_data <= rounded;
      end
    end
  end

  // Hold the sum for the partitions' share of the latency
  // The partitions send a partial three cycles after its last window read, and the sum waits those cycles here,
  // where it is narrowest, so that it still leaves 12 cycles after that read.
  reg [2:0]  delay_valid;
  reg [8:0]  delay_line;
  reg [71:0] delay_data;

  always @(posedge clk) begin
    if (rst_ba) begin
      delay_valid <= 3'd0;
    end else begin
      delay_valid <= {delay_valid[1:0], round_valid};
    end
  end

  always @(posedge clk) begin
    delay_line <= {delay_line[5:0], round_line};
    delay_data <= {delay_data[47:0], round_data};
  end

  wire        late_valid = delay_valid[2];
  wire [2:0]  late_line = delay_line[8:6];
  wire [23:0] late_data = delay_data[71:48];

  // Drive north port and envelope copy
  always @(posedge clk) begin
    if (rst_ba) begin
      beam_valid <= 1'b0;
      beam_line <= 3'd0;
      beam_data <= 24'd0;
      beam_line7_done <= 1'b0;
      bsum_valid <= 1'b0;
      bsum_line <= 3'd0;
      bsum_data <= 24'd0;
    end else begin
      beam_valid <= late_valid;
      beam_line7_done <= late_valid && (late_line == 3'd7);
      bsum_valid <= late_valid;
      if (late_valid) begin
        beam_line <= late_line;
        beam_data <= late_data;
        bsum_line <= late_line;
        bsum_data <= late_data;
      end
    end
  end

endmodule
