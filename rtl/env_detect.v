// Envelope detector
module env_detect (
  input  wire         clk,
  input  wire         rst_core,
  input  wire         bsum_valid,
  input  wire [2:0]   bsum_line,
  input  wire [23:0]  bsum_data,
  input  wire         acq_start,
  input  wire [5:0]   acq_group,
  input  wire [2:0]   acq_angle,
  input  wire         acq_last,
  input  wire [12:0]  depth_count,
  input  wire [3:0]   env_shift,
  output reg          env_wr_valid,
  output reg  [2:0]   env_wr_bank,
  output reg  [7:0]   env_wr_addr,
  output reg  [127:0] env_wr_data,
  output reg          pass_req,
  output reg  [5:0]   pass_group,
  output reg  [2:0]   pass_angle,
  output reg          pass_last
);

  integer l;
  integer slot;

  // Track the output sample
  // Take the depth count and shift at acquisition start, so that a table
  // write cannot change an acquisition in progress.
  reg        active;
  reg [11:0] sample;
  reg [12:0] sample_total;
  reg [3:0]  shift;

  wire        take;
  wire [1:0]  phase;
  wire [12:0] sample_next;
  wire [7:0]  bsum_select;

  assign take = bsum_valid && active;
  assign phase = sample[1:0];
  assign sample_next = {1'b0, sample} + 13'd1;
  assign bsum_select = 8'd1 << bsum_line;

  always @(posedge clk) begin
    if (rst_core) begin
      active <= 1'b0;
      sample <= 12'd0;
    end else if (acq_start) begin
      active <= 1'b1;
      sample <= 12'd0;
    end else if (take && (bsum_line == 3'd7)) begin
      sample <= sample_next[11:0];
      if (sample_next == sample_total) begin
        active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (acq_start) begin
      sample_total <= depth_count;
      shift <= env_shift;
    end
  end

  // Mix and decimate
  // Per line, first holds b(4D) and then I, second holds b(4D+1).
  reg [24:0] first [0:7];
  reg [23:0] second [0:7];

  wire [24:0] data_wide;
  wire [24:0] first_line;
  wire [24:0] second_line;
  wire [24:0] difference;

  assign data_wide = {bsum_data[23], bsum_data};
  assign first_line = first[bsum_line];
  assign second_line = {second[bsum_line][23], second[bsum_line]};
  assign difference = phase[0] ? (data_wide - second_line) : (first_line - data_wide);

  always @(posedge clk) begin
    for (l = 0; l < 8; l = l + 1) begin
      if (take && bsum_select[l]) begin
        if (phase == 2'd0) begin
          first[l] <= data_wide;
        end
        if (phase == 2'd1) begin
          second[l] <= bsum_data;
        end
        if (phase == 2'd2) begin
          first[l] <= difference;
        end
      end
    end
  end

  // Hold I and Q of the last sample
  reg        quad_valid;
  reg [2:0]  quad_line;
  reg [24:0] quad_i;
  reg [24:0] quad_q;

  always @(posedge clk) begin
    if (rst_core) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= take && (phase == 2'd3);
    end
  end

  always @(posedge clk) begin
    if (take && (phase == 2'd3)) begin
      quad_line <= bsum_line;
      quad_i <= first_line;
      quad_q <= difference;
    end
  end

  // Take magnitudes
  // I and Q lie within +-(2^24 - 1), so each magnitude fits 24 bits.
  wire [23:0] negated_i;
  wire [23:0] negated_q;

  assign negated_i = 24'd0 - quad_i[23:0];
  assign negated_q = 24'd0 - quad_q[23:0];

  reg        abs_valid;
  reg [2:0]  abs_line;
  reg [23:0] abs_i;
  reg [23:0] abs_q;

  always @(posedge clk) begin
    if (rst_core) begin
      abs_valid <= 1'b0;
    end else begin
      abs_valid <= quad_valid;
    end
  end

  always @(posedge clk) begin
    if (quad_valid) begin
      abs_line <= quad_line;
      abs_i <= quad_i[24] ? negated_i : quad_i[23:0];
      abs_q <= quad_q[24] ? negated_q : quad_q[23:0];
    end
  end

  // Order magnitudes
  reg        order_valid;
  reg [2:0]  order_line;
  reg [23:0] order_max;
  reg [23:2] order_min;

  always @(posedge clk) begin
    if (rst_core) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= abs_valid;
    end
  end

  always @(posedge clk) begin
    if (abs_valid) begin
      order_line <= abs_line;
      if (abs_i >= abs_q) begin
        order_max <= abs_i;
        order_min <= abs_q[23:2];
      end else begin
        order_max <= abs_q;
        order_min <= abs_i[23:2];
      end
    end
  end

  // Approximate the magnitude
  wire [24:0] magnitude_next;

  assign magnitude_next = {1'b0, order_max} + {3'd0, order_min} + {4'd0, order_min[23:3]};

  reg        magnitude_valid;
  reg [2:0]  magnitude_line;
  reg [24:0] magnitude;

  always @(posedge clk) begin
    if (rst_core) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= order_valid;
    end
  end

  always @(posedge clk) begin
    if (order_valid) begin
      magnitude_line <= order_line;
      magnitude <= magnitude_next;
    end
  end

  // Scale and clamp the envelope
  wire [24:0] scaled;
  wire [15:0] envelope;

  assign scaled = magnitude >> shift;
  assign envelope = (scaled[24:16] != 9'd0) ? 16'hFFFF : scaled[15:0];

  // Assemble the beam word
  // Lines fill the write register in place. This is safe because the next
  // depth's line 0 arrives three samples after line 7, long after the write.
  reg [9:0] write_depth;
  reg       write_last;

  wire [7:0]  magnitude_select;
  wire [10:0] write_next;

  assign magnitude_select = 8'd1 << magnitude_line;
  assign write_next = {1'b0, write_depth} + 11'd1;

  always @(posedge clk) begin
    if (magnitude_valid) begin
      for (slot = 0; slot < 8; slot = slot + 1) begin
        if (magnitude_select[slot]) begin
          env_wr_data[16*slot +: 16] <= envelope;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_core) begin
      env_wr_valid <= 1'b0;
      env_wr_bank <= 3'd0;
      env_wr_addr <= 8'd0;
      write_depth <= 10'd0;
      write_last <= 1'b0;
    end else begin
      env_wr_valid <= magnitude_valid && (magnitude_line == 3'd7);
      if (magnitude_valid && (magnitude_line == 3'd7)) begin
        env_wr_bank <= write_depth[2:0];
        env_wr_addr <= {acq_group[0], write_depth[9:3]};
        write_last <= (write_next == sample_total[12:2]);
      end
      if (acq_start) begin
        write_depth <= 10'd0;
      end else if (magnitude_valid && (magnitude_line == 3'd7)) begin
        write_depth <= write_next[9:0];
      end
    end
  end

  // Request the pass
  always @(posedge clk) begin
    if (rst_core) begin
      pass_req <= 1'b0;
      pass_group <= 6'd0;
      pass_angle <= 3'd0;
      pass_last <= 1'b0;
    end else begin
      pass_req <= env_wr_valid && write_last;
      if (env_wr_valid && write_last) begin
        pass_group <= acq_group;
        pass_angle <= acq_angle;
        pass_last <= acq_last;
      end
    end
  end

endmodule
