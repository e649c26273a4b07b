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
  input  wire [15:0]     element_first,
  input  wire [21:0]     lane_step,
  input  wire [16:0]     element_pitch,
  input  wire [18:0]     element_pitch3,
  input  wire [31:0]     apod_weights,
  input  wire            step_ready,
  input  wire [15:0]     step_range,
  input  wire [15:0]     step_aperture,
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
  reg [13:0] written_count;
  reg        win_wen;
  reg        win_wlast;
  reg [6:0]  win_waddr;
  reg [15:0] win_wdata;
  reg [3:0]  win_wslot;

  // The sample being written runs one ahead of the count while its last write is in flight
  wire [6:0]  write_sample = written_count[6:0] + {6'd0, win_wen && win_wlast};
  wire [63:0] head_beat = buffer_head ? beat_slot1 : beat_slot0;
  wire [6:0]  write_word = {write_channel, write_sample[6:2]};

  // Hold a write for one cycle when its word is read in the same cycle
  wire write_blocked = read_next_en && read_next_addr == write_word;
  wire write_issue = buffer_count != 2'd0 && !write_blocked && !acq_start;
  wire beat_written = write_issue && write_channel == 2'd3;
  wire beat_push = beat_valid && (accepting || acq_start);
  wire buffer_full = buffer_count == 2'd2 && !beat_written && !acq_start;
  wire push_slot = acq_start ? 1'b0 : buffer_head ^ buffer_count[0];
  wire beat_store = beat_push && !buffer_full;
  wire slot0_clk;
  wire slot1_clk;

  clock_gate u_slot0_gate (
    .clk       (clk),
    .enable    (beat_store && !push_slot),
    .scan_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk       (clk),
    .enable    (beat_store && push_slot),
    .scan_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    beat_slot0 <= beat_data;
  end

  always @(posedge slot1_clk) begin
    beat_slot1 <= beat_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      buffer_head <= 1'b0;
      buffer_count <= 2'd0;
      write_channel <= 2'd0;
      written_count <= 14'd0;
      beat_overflow <= 1'b0;
    end else if (acq_start) begin
      accepting <= 1'b1;
      buffer_head <= 1'b0;
      buffer_count <= {1'b0, beat_valid};
      write_channel <= 2'd0;
      written_count <= 14'd0;
      beat_overflow <= 1'b0;
    end else begin
      if (acq_abort) begin
        accepting <= 1'b0;
      end
      if (beat_written) begin
        buffer_head <= !buffer_head;
      end
      if (write_issue) begin
        write_channel <= write_channel + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, beat_store} - {1'b0, beat_written};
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
  reg        [15:0] sample_range;
  reg        [15:0] sample_aperture;

  reg               fetch_valid;

  reg               lookup_valid;
  reg        [4:0]  lookup_pair;
  reg        [15:0] lookup_range;
  reg               lookup_active;
  reg        [1:0]  lookup_weight;

  reg               delay_valid;
  reg        [1:0]  delay_channel;
  reg               delay_active;
  reg        [1:0]  delay_weight;
  reg        [17:0] delay_tau;

  reg               issue_first;
  reg               dly_ren;

  // Advance into free or moving stages
  wire delay_stall = delay_valid && issue_first;
  wire lookup_move = lookup_valid && !delay_stall;
  wire lookup_free = !lookup_valid || !delay_stall;
  wire fetch_move = fetch_valid && lookup_free;
  wire fetch_free = !fetch_valid || lookup_free;
  wire pair_ready = next_pair != 5'd0 || step_ready;
  wire fetch_load = pair_ready && fetch_free;
  wire delay_straddle = delay_active && delay_tau[5:4] == 2'b11;

  assign step_take = fetch_load && next_pair == 5'd0;

  // The fetch stage holds the pair loaded last, one behind the next pair
  wire [4:0] fetch_pair = next_pair == 5'd0 ? LAST_PAIR : next_pair - 5'd1;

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
      fetch_valid <= 1'b0;
      lookup_valid <= 1'b0;
      delay_valid <= 1'b0;
      dly_ren <= 1'b0;
    end else begin
      if (fetch_load) begin
        next_pair <= next_pair == LAST_PAIR ? 5'd0 : next_pair + 5'd1;
      end
      fetch_valid <= fetch_valid_next;
      lookup_valid <= lookup_valid_next;
      delay_valid <= delay_valid_next;
      dly_ren <= fetch_move_next;
    end
  end

  // Copy the step settings when the sample's first pair is fetched
  // The last pair of the previous sample leaves the fetch stage in that same cycle, so one copy is enough.
  wire step_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_take),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always @(posedge step_clk) begin
    sample_range <= step_range;
    sample_aperture <= step_aperture;
  end

  // Element position of the fetched pair, clamped to 16 bits like a loaded value
  reg [21:0] channel_step;

  always @(*) begin
    case (fetch_pair[1:0])
      2'd0: channel_step = 22'd0;
      2'd1: channel_step = {{5{element_pitch[16]}}, element_pitch};
      2'd2: channel_step = {{4{element_pitch[16]}}, element_pitch, 1'b0};
      default: channel_step = {{3{element_pitch3[18]}}, element_pitch3};
    endcase
  end

  wire [21:0] first_wide = {{6{element_first[15]}}, element_first};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] element_wide = first_wide + lane_step + channel_step;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        element_high = !element_wide[21] && element_wide[20:15] != 6'h00;
  wire        element_low = element_wide[21] && element_wide[20:15] != 6'h3F;

  // Subtract the unclamped position alongside, so the clamp only selects
  wire [15:0] fetch_line_position = line_position[fetch_pair[4:2]*16 +: 16];
  wire [16:0] line_wide = {fetch_line_position[15], fetch_line_position};
  wire [16:0] offset_free = line_wide - first_wide[16:0] - lane_step[16:0] - channel_step[16:0];
  wire [16:0] offset = element_high ? line_wide - 17'h07FFF
                     : element_low ? line_wide + 17'h08000
                     : offset_free;

  // Aperture test and weight index
  // Compare the one's complement of a negative offset, so no negation is needed:
  // |d| <= a is ~d < a, and |d| > t is ~d >= t
  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] aperture_triple = {2'b00, sample_aperture} + {1'b0, sample_aperture, 1'b0};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        offset_negative = offset[16];
  wire [16:0] offset_magnitude = offset ^ {17{offset_negative}};
  wire [16:0] threshold_full = {1'b0, sample_aperture};
  wire [16:0] threshold_quarter = {3'b000, sample_aperture[15:2]};
  wire [16:0] threshold_half = {2'b00, sample_aperture[15:1]};
  wire [16:0] threshold_three = {1'b0, aperture_triple[17:2]};

  wire within_aperture = offset_negative ? offset_magnitude < threshold_full
                                         : offset_magnitude <= threshold_full;
  wire beyond_quarter = offset_negative ? offset_magnitude >= threshold_quarter
                                        : offset_magnitude > threshold_quarter;
  wire beyond_half = offset_negative ? offset_magnitude >= threshold_half
                                     : offset_magnitude > threshold_half;
  wire beyond_three = offset_negative ? offset_magnitude >= threshold_three
                                      : offset_magnitude > threshold_three;

  always @(posedge clk) begin
    if (fetch_move) begin
      lookup_pair <= fetch_pair;
      lookup_range <= sample_range;
      lookup_active <= within_aperture;
      lookup_weight <= {1'b0, beyond_quarter} + {1'b0, beyond_half} + {1'b0, beyond_three};
    end
  end

  // Delay state register file

  reg         final_valid;
  reg  [4:0]  final_addr;
  reg  [15:0] final_root;
  reg  [16:0] final_error;
  wire [45:0] dly_rdata;
  wire        dly_wclk;
  wire        dly_rclk;

  // Write port: loads take priority over updates
  wire        dly_wen = load_valid || final_valid;
  wire [4:0]  dly_waddr = load_valid ? load_addr : final_addr;
  wire [45:0] dly_wdata = load_valid ? load_data : {final_root, final_error, 13'd0};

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
    .wmask_in  ({33'h1_FFFF_FFFF, {13{load_valid}}}),
    .rdata_out (dly_rdata)
  );

  // Delay: range, line offset and the stored root
  wire [15:0] entry_root = dly_rdata[45:30];
  wire [16:0] entry_error = dly_rdata[29:13];
  wire [12:0] entry_steer = dly_rdata[12:0];
  wire [15:0] lookup_line_offset = line_offset[lookup_pair[4:2]*16 +: 16];

  // Add range and line offset first, since the entry comes late from the register file
  // Carry tau + 2^15, which is never negative and fits 18 bits for every tau that the register limits allow.
  // Inverting the sign bit of t_l adds the 2^15 and keeps the low 15 bits, which the reads use as they are.
  wire [16:0] lookup_base = {1'b0, lookup_range} + {1'b0, !lookup_line_offset[15], lookup_line_offset[14:0]};

  always @(posedge clk) begin
    if (lookup_move) begin
      delay_channel <= lookup_pair[1:0];
      delay_active <= lookup_active;
      delay_weight <= lookup_weight;
      delay_tau <= {1'b0, lookup_base} + {2'b00, entry_root};
    end
  end

  // Window read issue

  reg        issue_en;
  reg        issue_second;
  reg        issue_active;
  reg        issue_line_end;
  reg        issue_error;
  reg [1:0]  issue_channel;
  reg [6:0]  issue_index;
  reg [3:0]  issue_fraction;
  reg [1:0]  issue_weight;

  wire [6:0] issue_addr = {issue_channel, issue_index[6:2] + {4'd0, issue_second}};
  wire [6:0] straddle_addr = {issue_channel, issue_index[6:2] + 5'd1};
  wire [6:0] pair_addr = {delay_channel, delay_tau[10:6]};

  assign read_next_en = issue_first || (delay_valid && delay_active);
  assign read_next_addr = issue_first ? straddle_addr : pair_addr;

  // Window error of an active pair, judged against the count that its first read will see
  // The index is i + 2,048. The constants take the 2,048 back modulo 2^14, which is exact whenever tau >= 0.
  localparam [13:0] INDEX_BIAS = 14'd2048;

  wire [13:0] delay_index = delay_tau[17:4];
  wire [13:0] count_at_issue = acq_start ? 14'd0 : written_count + {13'd0, win_wen && win_wlast};
  wire [13:0] index_plus_one = delay_index + (14'd1 - INDEX_BIAS);
  wire [13:0] index_plus_window = delay_index + (14'd128 - INDEX_BIAS);
  wire        index_negative = delay_tau[17:15] == 3'b000;
  wire        not_written = index_plus_one >= count_at_issue;
  wire        overwritten = index_plus_window < count_at_issue;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_en <= 1'b0;
      issue_first <= 1'b0;
      issue_second <= 1'b0;
      issue_active <= 1'b0;
      issue_line_end <= 1'b0;
      issue_error <= 1'b0;
    end else if (issue_first) begin
      issue_en <= 1'b1;
      issue_first <= 1'b0;
      issue_second <= 1'b1;
      issue_error <= 1'b0;
    end else if (delay_valid) begin
      issue_en <= delay_active;
      issue_first <= delay_straddle;
      issue_second <= 1'b0;
      issue_active <= delay_active;
      issue_line_end <= delay_channel == 2'b11;
      issue_error <= delay_active && (index_negative || not_written || overwritten);
    end else begin
      issue_en <= 1'b0;
      issue_first <= 1'b0;
      issue_second <= 1'b0;
      issue_active <= 1'b0;
      issue_line_end <= 1'b0;
      issue_error <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!issue_first && delay_valid) begin
      issue_channel <= delay_channel;
      issue_index <= delay_tau[10:4];
      issue_fraction <= delay_tau[3:0];
      issue_weight <= delay_weight;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      window_error <= 1'b0;
    end else begin
      window_error <= issue_error;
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

  // Straddle merge and interpolation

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
    read_position <= issue_index[1:0];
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

  // Blend as one sum of rows: 16 x0 + f x1 + f ~x0 + f = 16 x0 + f (x1 - x0), whose bits above the fraction
  // are y. The rows are written out so that no subtraction comes before the product.
  wire [21:0] low_wide = {{6{sample_low[15]}}, sample_low};
  wire [21:0] high_wide = {{6{sample_high[15]}}, sample_high};
  wire [21:0] high_rows [0:3];
  wire [21:0] low_rows [0:3];

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_blend_row
      assign high_rows[bit_index] = (high_wide & {22{read_fraction[bit_index]}}) << bit_index;
      assign low_rows[bit_index] = (~low_wide & {22{read_fraction[bit_index]}}) << bit_index;
    end
  endgenerate

  /* verilator lint_off UNUSEDSIGNAL */
  wire [21:0] blend = {low_wide[17:0], 4'd0} + {18'd0, read_fraction}
                      + high_rows[0] + high_rows[1] + high_rows[2] + high_rows[3]
                      + low_rows[0] + low_rows[1] + low_rows[2] + low_rows[3];
  /* verilator lint_on UNUSEDSIGNAL */

  reg        interp_contrib;
  reg        interp_line_end;
  reg [1:0]  interp_weight;
  reg [15:0] interp_sample;

  always @(posedge clk) begin
    if (!rst_n) begin
      interp_contrib <= 1'b0;
      interp_line_end <= 1'b0;
    end else begin
      interp_contrib <= read_contrib;
      interp_line_end <= read_line_end;
    end
  end

  always @(posedge clk) begin
    interp_weight <= read_weight;
    interp_sample <= blend[19:4];
  end

  // Apodization weight and lane accumulate

  wire [7:0]  weight = apod_weights[interp_weight*8 +: 8];
  wire [23:0] product = {{8{interp_sample[15]}}, interp_sample} * {16'd0, weight};

  reg line_fresh;

  always @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      line_fresh <= 1'b1;
    end else begin
      part_valid <= interp_line_end;
      line_fresh <= interp_line_end;
    end
  end

  always @(posedge clk) begin
    part_data <= (line_fresh ? 24'd0 : part_data) + (interp_contrib ? product : 24'd0);
  end

  // Delay update, three pair stages

  reg               advance_valid;
  reg signed [16:0] advance_root;
  reg signed [23:0] advance_error;

  // Advance the error to the next range: e1 = e + 16 (r + s + 4)
  // Step back by 9 when it went negative: e1 + 18 R - 81 = S - (R - 9)^2. Both sums are formed from the
  // entry at once, and the sign of the first picks one.
  wire [23:0] error_wide = {{7{entry_error[16]}}, entry_error};
  wire [23:0] range_wide = {4'd0, lookup_range, 4'd0};
  wire [23:0] steer_wide = {{7{entry_steer[12]}}, entry_steer, 4'd0};
  wire [22:0] root_wide = {7'd0, entry_root};
  wire [23:0] error_ahead = error_wide + range_wide + steer_wide + 24'd64;
  wire [23:0] error_back = error_wide + range_wide + steer_wide + {root_wide[19:0], 4'd0}
                           + {root_wide[22:0], 1'b0} - 24'd17;

  // Write a clamped entry {65535, 0, 0} back unchanged, since it describes no pair and its range would
  // pass 65,535. Its advanced error is never negative, so only the forward branch needs the hold.
  wire entry_clamped = entry_root == 16'hFFFF && entry_error == 17'd0 && entry_steer == 13'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
    end else begin
      advance_valid <= lookup_move;
    end
  end

  always @(posedge clk) begin
    if (error_ahead[23]) begin
      advance_root <= {1'b0, entry_root} - 17'd9;
      advance_error <= error_back;
    end else begin
      advance_root <= {1'b0, entry_root};
      advance_error <= entry_clamped ? error_wide : error_ahead;
    end
  end

  wire signed [16:0] step8_root;
  wire signed [23:0] step8_error;
  wire signed [16:0] step4_root;
  wire signed [23:0] step4_error;

  bf_delay_step #(
    .SHIFT (3)
  ) u_step8 (
    .in_root   (advance_root),
    .in_error  (advance_error),
    .out_root  (step8_root),
    .out_error (step8_error)
  );

  bf_delay_step #(
    .SHIFT (2)
  ) u_step4 (
    .in_root   (step8_root),
    .in_error  (step8_error),
    .out_root  (step4_root),
    .out_error (step4_error)
  );

  reg               refine_valid;
  reg signed [16:0] refine_root;
  reg signed [23:0] refine_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      refine_valid <= 1'b0;
    end else begin
      refine_valid <= advance_valid;
    end
  end

  always @(posedge clk) begin
    refine_root <= step4_root;
    refine_error <= step4_error;
  end

  wire signed [16:0] step2_root;
  wire signed [23:0] step2_error;
  wire signed [16:0] step1_root;
  wire signed [23:0] step1_error;

  bf_delay_step #(
    .SHIFT (1)
  ) u_step2 (
    .in_root   (refine_root),
    .in_error  (refine_error),
    .out_root  (step2_root),
    .out_error (step2_error)
  );

  bf_delay_step #(
    .SHIFT (0)
  ) u_step1 (
    .in_root   (step2_root),
    .in_error  (step2_error),
    .out_root  (step1_root),
    .out_error (step1_error)
  );

  // Round to the nearest root
  wire signed [23:0] step1_root_wide = {{7{step1_root[16]}}, step1_root};
  wire               round_up = step1_error > step1_root_wide;
  wire signed [23:0] round_error = round_up ? step1_error - (step1_root_wide <<< 1) - 24'sd1
                                            : step1_error;
  wire signed [16:0] round_root = round_up ? step1_root + 17'sd1 : step1_root;

  always @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= refine_valid;
    end
  end

  // Updates leave in pair order, so their address is a count
  always @(posedge clk) begin
    if (!rst_n) begin
      final_addr <= 5'd0;
    end else if (final_valid) begin
      final_addr <= final_addr == LAST_PAIR ? 5'd0 : final_addr + 5'd1;
    end
  end

  always @(posedge clk) begin
    final_root <= round_root[15:0];
    final_error <= round_error[16:0];
  end

  // Simulation checks

`ifndef SYNTHESIS
  // Check only once a reset has acted, since the state is random before it
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Flag an update whose root leaves the register file's range, and fail only when a step reads it
  // The update written after the last step serves no step, so it may pass 65,535 q.
  wire signed [23:0] round_root_wide = {{7{round_root[16]}}, round_root};
  reg        final_over;
  reg [40:0] final_found;
  reg        root_over [0:LAST_PAIR_INDEX];
  reg [40:0] root_found [0:LAST_PAIR_INDEX];

  integer pair;

  always @(posedge clk) begin
    final_over <= refine_valid && !(round_error > -round_root_wide && round_error <= round_root_wide);
    final_found <= {round_root, round_error};
    if (!rst_n) begin
      for (pair = 0; pair <= LAST_PAIR_INDEX; pair = pair + 1) begin
        root_over[pair] <= 1'b0;
      end
    end else if (load_valid) begin
      root_over[load_addr] <= 1'b0;
    end else if (final_valid) begin
      root_over[final_addr] <= final_over;
      root_found[final_addr] <= final_found;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(win_wen && issue_en && win_waddr == issue_addr))
        else $error("bf_lane: window word %0d written and read in one cycle", issue_addr);
      assert (dly_ren == fetch_move)
        else $error("bf_lane: delay read enable out of step with the fetch stage");
      if (dly_ren) begin
        assert (!root_over[fetch_pair])
          else $error("bf_lane: delay of pair %0d out of range, root %0d error %0d", fetch_pair,
                      $signed(root_found[fetch_pair][40:24]), $signed(root_found[fetch_pair][23:0]));
      end
    end
  end
`endif

endmodule
