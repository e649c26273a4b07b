// Beamformer lane
module bf_lane #(
  parameter LINES = 8
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire            acq_start,
  input  wire            acq_abort,
  input  wire            beat_valid,
  input  wire [63:0]     beat_data,
  input  wire            load_valid,
  input  wire [4:0]      load_addr,
  input  wire [45:0]     load_data,
  input  wire [8*16-1:0] line_offset,
  input  wire [8*16-1:0] line_position,
  input  wire [4*16-1:0] channel_position,
  input  wire [31:0]     apod_weights,
  input  wire            step_ready,
  input  wire [15:0]     step_range,
  input  wire [15:0]     step_aperture,
  input  wire [15:0]     step_quarter3,
  output wire            step_take,
  output reg             part_valid,
  output reg  [23:0]     part_data,
  output reg             window_error,
  output reg             beat_overflow
);

  localparam integer LAST_PAIR_INDEX = 4 * LINES - 1;
  localparam [4:0]   LAST_PAIR = LAST_PAIR_INDEX[4:0];

  wire        read_next_en;
  wire [6:0]  read_next_addr;

  // Beat buffer and window writes

  reg        accepting;
  reg [63:0] beat_slot0;
  reg [63:0] beat_slot1;
  reg        buffer_head;
  reg [1:0]  buffer_count;
  reg [1:0]  write_channel;
  reg [6:0]  write_sample;
  reg [13:0] written_count;
  reg        win_wen;
  reg        win_wlast;
  reg [6:0]  win_waddr;
  reg [15:0] win_wdata;
  reg [3:0]  win_wslot;

  wire [63:0] head_beat = buffer_head ? beat_slot1 : beat_slot0;
  wire [6:0]  write_word = {write_channel, write_sample[6:2]};

  // Hold a write for one cycle when its word is read in the same cycle
  wire write_blocked = read_next_en && read_next_addr == write_word;
  wire write_issue = buffer_count != 2'd0 && !write_blocked && !acq_start;
  wire beat_written = write_issue && write_channel == 2'd3;
  wire beat_push = beat_valid && (accepting || acq_start);
  wire buffer_full = buffer_count == 2'd2 && !beat_written && !acq_start;
  wire push_slot = acq_start ? 1'b0 : buffer_head ^ buffer_count[0];

  always @(posedge clk) begin
    if (beat_push && !buffer_full) begin
      if (push_slot) begin
        beat_slot1 <= beat_data;
      end else begin
        beat_slot0 <= beat_data;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      buffer_head <= 1'b0;
      buffer_count <= 2'd0;
      write_channel <= 2'd0;
      write_sample <= 7'd0;
      written_count <= 14'd0;
      beat_overflow <= 1'b0;
    end else if (acq_start) begin
      accepting <= 1'b1;
      buffer_head <= 1'b0;
      buffer_count <= {1'b0, beat_valid};
      write_channel <= 2'd0;
      write_sample <= 7'd0;
      written_count <= 14'd0;
      beat_overflow <= 1'b0;
    end else begin
      if (acq_abort) begin
        accepting <= 1'b0;
      end
      if (beat_written) begin
        buffer_head <= !buffer_head;
        write_sample <= write_sample + 7'd1;
      end
      if (write_issue) begin
        write_channel <= write_channel + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, beat_push && !buffer_full} - {1'b0, beat_written};
      if (win_wen && win_wlast) begin
        written_count <= written_count + 14'd1;
      end
      beat_overflow <= beat_push && buffer_full;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      win_wen <= 1'b0;
    end else begin
      win_wen <= write_issue;
    end
  end

  always @(posedge clk) begin
    if (write_issue) begin
      win_wlast <= write_channel == 2'd3;
      win_waddr <= write_word;
      win_wdata <= head_beat[write_channel*16 +: 16];
      win_wslot <= 4'b0001 << write_sample[1:0];
    end
  end

  // Pair fetch

  reg        [4:0]  next_pair;
  reg               sample_parity;
  reg        [15:0] sample_range0;
  reg        [15:0] sample_range1;
  reg        [15:0] sample_aperture;
  reg        [15:0] sample_quarter3;

  reg               fetch_valid;
  reg        [4:0]  fetch_pair;
  reg               fetch_parity;
  reg signed [16:0] fetch_offset;

  reg               lookup_valid;
  reg        [4:0]  lookup_pair;
  reg               lookup_parity;
  reg signed [17:0] lookup_base;
  reg               lookup_active;
  reg        [1:0]  lookup_weight;

  reg               delay_valid;
  reg        [4:0]  delay_pair;
  reg               delay_active;
  reg        [1:0]  delay_weight;
  reg        [17:0] delay_tau;
  reg               delay_parity;
  reg        [15:0] delay_root;
  reg        [16:0] delay_entry_error;
  reg        [12:0] delay_steer;

  reg               issue_first;
  reg               dly_ren;

  // Advance into free or moving stages
  wire delay_stall = delay_valid && issue_first;
  wire lookup_move = lookup_valid && !delay_stall;
  wire lookup_free = !lookup_valid || !delay_stall;
  wire fetch_move = fetch_valid && lookup_free;
  wire fetch_free = !fetch_valid || lookup_free;
  wire delay_move = delay_valid && !issue_first;
  wire pair_ready = next_pair != 5'd0 || step_ready;
  wire fetch_load = pair_ready && fetch_free;
  wire delay_straddle = delay_active && delay_tau[5:4] == 2'b11;

  assign step_take = fetch_load && next_pair == 5'd0;

  // Predict the next cycle's fetch move so that the read enable is a register
  wire fetch_valid_next = fetch_load || (fetch_valid && !lookup_free);
  wire lookup_valid_next = fetch_move || (lookup_valid && delay_stall);
  wire delay_valid_next = lookup_move || (delay_valid && issue_first);
  wire issue_first_next = !issue_first && delay_straddle && delay_valid;
  wire fetch_move_next = fetch_valid_next
                         && (!lookup_valid_next || !(delay_valid_next && issue_first_next));

  always @(posedge clk) begin
    if (!rst_n) begin
      next_pair <= 5'd0;
      sample_parity <= 1'b0;
      fetch_valid <= 1'b0;
      lookup_valid <= 1'b0;
      delay_valid <= 1'b0;
      dly_ren <= 1'b0;
    end else begin
      if (fetch_load) begin
        next_pair <= next_pair == LAST_PAIR ? 5'd0 : next_pair + 5'd1;
      end
      if (step_take) begin
        sample_parity <= !sample_parity;
      end
      fetch_valid <= fetch_valid_next;
      lookup_valid <= lookup_valid_next;
      delay_valid <= delay_valid_next;
      dly_ren <= fetch_move_next;
    end
  end

  // Copy the step settings when the sample's first pair is fetched
  always @(posedge clk) begin
    if (step_take) begin
      if (sample_parity) begin
        sample_range0 <= step_range;
      end else begin
        sample_range1 <= step_range;
      end
      sample_aperture <= step_aperture;
      sample_quarter3 <= step_quarter3;
    end
  end

  wire signed [15:0] next_line_position = line_position[next_pair[4:2]*16 +: 16];
  wire signed [15:0] next_channel_position = channel_position[next_pair[1:0]*16 +: 16];

  always @(posedge clk) begin
    if (fetch_load) begin
      fetch_pair <= next_pair;
      fetch_parity <= step_take ? !sample_parity : sample_parity;
      fetch_offset <= next_line_position - next_channel_position;
    end
  end

  // Aperture test and weight index

  // Compare the one's complement of a negative offset, so no negation is needed:
  // |d| <= a is ~d < a, and |d| > t is ~d >= t
  wire        offset_negative = fetch_offset[16];
  wire [16:0] offset_magnitude = fetch_offset ^ {17{offset_negative}};
  wire [16:0] threshold_full = {1'b0, sample_aperture};
  wire [16:0] threshold_quarter = {3'b000, sample_aperture[15:2]};
  wire [16:0] threshold_half = {2'b00, sample_aperture[15:1]};
  wire [16:0] threshold_three = {1'b0, sample_quarter3};

  wire within_aperture = offset_negative ? offset_magnitude < threshold_full
                                : offset_magnitude <= threshold_full;
  wire beyond_quarter = offset_negative ? offset_magnitude >= threshold_quarter
                                        : offset_magnitude > threshold_quarter;
  wire beyond_half = offset_negative ? offset_magnitude >= threshold_half
                                     : offset_magnitude > threshold_half;
  wire beyond_three = offset_negative ? offset_magnitude >= threshold_three
                                      : offset_magnitude > threshold_three;

  wire [15:0]        fetch_range = fetch_parity ? sample_range1 : sample_range0;
  wire signed [15:0] fetch_line_offset = line_offset[fetch_pair[4:2]*16 +: 16];

  always @(posedge clk) begin
    if (fetch_move) begin
      lookup_pair <= fetch_pair;
      lookup_parity <= fetch_parity;
      lookup_base <= {2'b00, fetch_range} + {{2{fetch_line_offset[15]}}, fetch_line_offset};
      lookup_active <= within_aperture;
      lookup_weight <= {1'b0, beyond_quarter} + {1'b0, beyond_half} + {1'b0, beyond_three};
    end
  end

  // Delay state register file

  reg        dly_wen;
  reg [4:0]  dly_waddr;
  reg [45:0] dly_wdata;
  reg        dly_wfull;
  wire [45:0] dly_rdata;
  wire        dly_wclk;
  wire        dly_rclk;

  clock_gate u_dly_wgate (
    .clk       (clk),
    .enable    (dly_wen),
    .scan_en   (scan_en),
    .gated_clk (dly_wclk)
  );

  clock_gate u_dly_rgate (
    .clk       (clk),
    .enable    (dly_ren),
    .scan_en   (scan_en),
    .gated_clk (dly_rclk)
  );

  fakeregfile_32x46 u_delay (
    .wclk      (dly_wclk),
    .rclk      (dly_rclk),
    .waddr_in  (dly_waddr),
    .raddr_in  (fetch_pair),
    .wen_in    (dly_wen),
    .ren_in    (dly_ren),
    .wdata_in  (dly_wdata),
    .wmask_in  ({33'h1_FFFF_FFFF, {13{dly_wfull}}}),
    .rdata_out (dly_rdata)
  );

  // Delay, with only one add after the register file
  wire [15:0] entry_root = dly_rdata[45:30];

  always @(posedge clk) begin
    if (lookup_move) begin
      delay_pair <= lookup_pair;
      delay_parity <= lookup_parity;
      delay_active <= lookup_active;
      delay_weight <= lookup_weight;
      delay_tau <= lookup_base + $signed({2'b00, entry_root});
      delay_root <= entry_root;
      delay_entry_error <= dly_rdata[29:13];
      delay_steer <= dly_rdata[12:0];
    end
  end

  // Window read issue

  reg        issue_en;
  reg [6:0]  issue_addr;
  reg        issue_second;
  reg        issue_active;
  reg        issue_line_end;
  reg [1:0]  issue_position;
  reg [3:0]  issue_fraction;
  reg [1:0]  issue_weight;
  reg [13:0] issue_index;

  wire [6:0] straddle_addr = {issue_addr[6:5], issue_addr[4:0] + 5'd1};
  wire [6:0] pair_addr = {delay_pair[1:0], delay_tau[10:6]};

  assign read_next_en = issue_first || (delay_valid && delay_active);
  assign read_next_addr = issue_first ? straddle_addr : pair_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_en <= 1'b0;
      issue_first <= 1'b0;
      issue_second <= 1'b0;
      issue_active <= 1'b0;
      issue_line_end <= 1'b0;
    end else if (issue_first) begin
      issue_en <= 1'b1;
      issue_first <= 1'b0;
      issue_second <= 1'b1;
    end else if (delay_valid) begin
      issue_en <= delay_active;
      issue_first <= delay_straddle;
      issue_second <= 1'b0;
      issue_active <= delay_active;
      issue_line_end <= delay_pair[1:0] == 2'b11;
    end else begin
      issue_en <= 1'b0;
      issue_first <= 1'b0;
      issue_second <= 1'b0;
      issue_active <= 1'b0;
      issue_line_end <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue_first) begin
      issue_addr <= straddle_addr;
    end else if (delay_valid) begin
      issue_addr <= pair_addr;
      issue_position <= delay_tau[5:4];
      issue_fraction <= delay_tau[3:0];
      issue_weight <= delay_weight;
      issue_index <= delay_tau[17:4];
    end
  end

  // Window error on the first read of an active pair
  wire [13:0] index_plus_one = issue_index + 14'd1;
  wire [13:0] index_plus_window = issue_index + 14'd128;
  wire        index_negative = issue_index[13];
  wire        not_written = index_plus_one >= written_count;
  wire        overwritten = index_plus_window < written_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      window_error <= 1'b0;
    end else begin
      window_error <= issue_active && !issue_second
                      && (index_negative || not_written || overwritten);
    end
  end

  // Window register file

  wire [63:0] win_rdata;
  wire        win_wclk;
  wire        win_rclk;

  clock_gate u_win_wgate (
    .clk       (clk),
    .enable    (win_wen),
    .scan_en   (scan_en),
    .gated_clk (win_wclk)
  );

  clock_gate u_win_rgate (
    .clk       (clk),
    .enable    (issue_en),
    .scan_en   (scan_en),
    .gated_clk (win_rclk)
  );

  fakeregfile_128x64 u_window (
    .wclk      (win_wclk),
    .rclk      (win_rclk),
    .waddr_in  (win_waddr),
    .raddr_in  (issue_addr),
    .wen_in    (win_wen),
    .ren_in    (issue_en),
    .wdata_in  ({4{win_wdata}}),
    .wmask_in  ({{16{win_wslot[3]}}, {16{win_wslot[2]}}, {16{win_wslot[1]}}, {16{win_wslot[0]}}}),
    .rdata_out (win_rdata)
  );

  // Straddle merge and difference

  reg        read_first;
  reg        read_second;
  reg        read_contrib;
  reg        read_line_end;
  reg [1:0]  read_position;
  reg [3:0]  read_fraction;
  reg [1:0]  read_weight;
  reg [15:0] straddle_low;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_contrib <= 1'b0;
      read_line_end <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_contrib <= issue_active && !issue_first;
      read_line_end <= issue_line_end && !issue_first;
      read_first <= issue_first;
      read_second <= issue_second;
    end
  end

  always @(posedge clk) begin
    read_position <= issue_position;
    read_fraction <= issue_fraction;
    read_weight <= issue_weight;
  end

  wire [15:0] word0 = win_rdata[15:0];
  wire [15:0] word1 = win_rdata[31:16];
  wire [15:0] word2 = win_rdata[47:32];
  wire [15:0] word3 = win_rdata[63:48];

  reg [15:0] sample_low;
  reg [15:0] sample_high;

  always @(*) begin
    if (read_second) begin
      sample_low = straddle_low;
      sample_high = word0;
    end else begin
      case (read_position)
        2'd0: begin
          sample_low = word0;
          sample_high = word1;
        end
        2'd1: begin
          sample_low = word1;
          sample_high = word2;
        end
        default: begin
          sample_low = word2;
          sample_high = word3;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (read_first) begin
      straddle_low <= word3;
    end
  end

  reg               merge_contrib;
  reg               merge_line_end;
  reg        [3:0]  merge_fraction;
  reg        [1:0]  merge_weight;
  reg signed [15:0] merge_sample;
  reg signed [16:0] merge_slope;

  always @(posedge clk) begin
    if (!rst_n) begin
      merge_contrib <= 1'b0;
      merge_line_end <= 1'b0;
    end else begin
      merge_contrib <= read_contrib;
      merge_line_end <= read_line_end;
    end
  end

  always @(posedge clk) begin
    merge_fraction <= read_fraction;
    merge_weight <= read_weight;
    merge_sample <= sample_low;
    merge_slope <= $signed({sample_high[15], sample_high}) - $signed({sample_low[15], sample_low});
  end

  // Interpolation

  reg               interp_contrib;
  reg               interp_line_end;
  reg        [7:0]  interp_weight;
  reg signed [15:0] interp_sample;

  wire [21:0] slope_wide = {{5{merge_slope[16]}}, merge_slope};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] slope_product = slope_wide * {18'd0, merge_fraction};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] interp_sum = merge_sample + slope_product[19:4];

  always @(posedge clk) begin
    if (!rst_n) begin
      interp_contrib <= 1'b0;
      interp_line_end <= 1'b0;
    end else begin
      interp_contrib <= merge_contrib;
      interp_line_end <= merge_line_end;
    end
  end

  always @(posedge clk) begin
    interp_weight <= apod_weights[merge_weight*8 +: 8];
    interp_sample <= interp_sum;
  end

  // Apodization weight, split in two nibble products

  reg               partial_contrib;
  reg               partial_line_end;
  reg signed [19:0] partial_low;
  reg signed [19:0] partial_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      partial_contrib <= 1'b0;
      partial_line_end <= 1'b0;
    end else begin
      partial_contrib <= interp_contrib;
      partial_line_end <= interp_line_end;
    end
  end

  always @(posedge clk) begin
    partial_low <= {{4{interp_sample[15]}}, interp_sample} * {16'd0, interp_weight[3:0]};
    partial_high <= {{4{interp_sample[15]}}, interp_sample} * {16'd0, interp_weight[7:4]};
  end

  reg               product_contrib;
  reg               product_line_end;
  reg signed [23:0] product;

  always @(posedge clk) begin
    if (!rst_n) begin
      product_contrib <= 1'b0;
      product_line_end <= 1'b0;
    end else begin
      product_contrib <= partial_contrib;
      product_line_end <= partial_line_end;
    end
  end

  always @(posedge clk) begin
    product <= {{4{partial_low[19]}}, partial_low} + {partial_high, 4'b0000};
  end

  // Lane accumulate

  reg line_fresh;

  always @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      line_fresh <= 1'b1;
    end else begin
      part_valid <= product_line_end;
      line_fresh <= product_line_end;
    end
  end

  always @(posedge clk) begin
    part_data <= (line_fresh ? 24'd0 : part_data) + (product_contrib ? product : 24'd0);
  end

  // Delay update

  reg               advance_valid;
  reg        [4:0]  advance_addr;
  reg        [15:0] advance_root;
  reg signed [23:0] advance_error;

  // Advance the error to the next range: e1 = e + 16 (r + s + 4)
  wire [15:0] delay_range = delay_parity ? sample_range1 : sample_range0;
  wire [17:0] range_steer = {2'b00, delay_range} + {{5{delay_steer[12]}}, delay_steer};

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= delay_move;
    end
  end

  always @(posedge clk) begin
    advance_addr <= delay_pair;
    advance_root <= delay_root;
    advance_error <= {{7{delay_entry_error[16]}}, delay_entry_error}
                     + {{2{range_steer[17]}}, range_steer, 4'b0000} + 24'd64;
  end

  reg               correct_valid;
  reg        [4:0]  correct_addr;
  reg signed [16:0] correct_root;
  reg signed [23:0] correct_error;

  // Step back by 9 when the error went negative: e + 18 R - 81 = S - (R - 9)^2
  wire [23:0] back_error = advance_error + {4'd0, advance_root, 4'd0}
                           + {7'd0, advance_root, 1'b0} - 24'd81;

  always @(posedge clk) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= advance_valid;
    end
  end

  always @(posedge clk) begin
    correct_addr <= advance_addr;
    if (advance_error[23]) begin
      correct_root <= {1'b0, advance_root} - 17'd9;
      correct_error <= back_error;
    end else begin
      correct_root <= {1'b0, advance_root};
      correct_error <= advance_error;
    end
  end

  wire               step8_valid;
  wire        [4:0]  step8_addr;
  wire signed [16:0] step8_root;
  wire signed [23:0] step8_error;
  wire               step4_valid;
  wire        [4:0]  step4_addr;
  wire signed [16:0] step4_root;
  wire signed [23:0] step4_error;
  wire               step2_valid;
  wire        [4:0]  step2_addr;
  wire signed [16:0] step2_root;
  wire signed [23:0] step2_error;
  wire               step1_valid;
  wire        [4:0]  step1_addr;
  wire signed [16:0] step1_root;
  wire signed [23:0] step1_error;

  bf_delay_step #(
    .SHIFT (3)
  ) u_step8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (correct_valid),
    .in_addr   (correct_addr),
    .in_root   (correct_root),
    .in_error  (correct_error),
    .out_valid (step8_valid),
    .out_addr  (step8_addr),
    .out_root  (step8_root),
    .out_error (step8_error)
  );

  bf_delay_step #(
    .SHIFT (2)
  ) u_step4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (step8_valid),
    .in_addr   (step8_addr),
    .in_root   (step8_root),
    .in_error  (step8_error),
    .out_valid (step4_valid),
    .out_addr  (step4_addr),
    .out_root  (step4_root),
    .out_error (step4_error)
  );

  bf_delay_step #(
    .SHIFT (1)
  ) u_step2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (step4_valid),
    .in_addr   (step4_addr),
    .in_root   (step4_root),
    .in_error  (step4_error),
    .out_valid (step2_valid),
    .out_addr  (step2_addr),
    .out_root  (step2_root),
    .out_error (step2_error)
  );

  bf_delay_step #(
    .SHIFT (0)
  ) u_step1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (step2_valid),
    .in_addr   (step2_addr),
    .in_root   (step2_root),
    .in_error  (step2_error),
    .out_valid (step1_valid),
    .out_addr  (step1_addr),
    .out_root  (step1_root),
    .out_error (step1_error)
  );

  // Round to the nearest root
  wire signed [23:0] step1_root_wide = {{7{step1_root[16]}}, step1_root};
  wire               round_up = step1_error > step1_root_wide;
  wire signed [23:0] final_error = round_up ? step1_error - (step1_root_wide <<< 1) - 24'sd1
                                            : step1_error;
  wire signed [16:0] final_root = round_up ? step1_root + 17'sd1 : step1_root;
  wire signed [23:0] final_root_wide = {{7{final_root[16]}}, final_root};

  // Write port: loads take priority over updates
  always @(posedge clk) begin
    if (!rst_n) begin
      dly_wen <= 1'b0;
    end else begin
      dly_wen <= load_valid || step1_valid;
    end
  end

  always @(posedge clk) begin
    if (load_valid) begin
      dly_waddr <= load_addr;
      dly_wdata <= load_data;
      dly_wfull <= 1'b1;
    end else if (step1_valid) begin
      dly_waddr <= step1_addr;
      dly_wdata <= {final_root[15:0], final_error[16:0], 13'd0};
      dly_wfull <= 1'b0;
    end
  end

  // Simulation checks

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(win_wen && issue_en && win_waddr == issue_addr))
        else $error("bf_lane: window word %0d written and read in one cycle", issue_addr);
      assert (dly_ren == fetch_move)
        else $error("bf_lane: delay read enable out of step with the fetch stage");
      if (step1_valid) begin
        assert (final_error > -final_root_wide && final_error <= final_root_wide)
          else $error("bf_lane: delay update out of range, root %0d error %0d",
                      final_root, final_error);
      end
    end
  end
`endif

endmodule
