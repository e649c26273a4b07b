// Transmit sequencer
module tx_seq (
  input  wire               clk,
  input  wire               rst_core,
  input  wire               scan_en,
  input  wire               parts_ready,

  input  wire               tx_valid_q,
  input  wire [2:0]         tx_angle_q,
  input  wire [5:0]         tx_group_q,
  input  wire               tx_last_q,
  input  wire               tx_sync_q,

  input  wire [14:0]        front,
  input  wire               beam_line7_done,

  input  wire [15:0]        elem_pitch,
  input  wire [15:0]        line_pitch,
  input  wire [15:0]        start_depth,
  input  wire [12:0]        depth_count,
  input  wire [15:0]        ap_slope,
  input  wire [15:0]        ap_max,
  input  wire [31:0]        apod,
  input  wire [127:0]       ang_sin,
  input  wire [127:0]       ang_xoff,
  input  wire [127:0]       ang_t0,

  output reg                calc_start,
  output reg  [15:0]        calc_elem_pitch,
  output reg  [15:0]        calc_line_pitch,
  output reg  [15:0]        calc_start_depth,
  output reg  [15:0]        calc_ap_slope,
  output wire [15:0]        calc_ap_max,
  output wire [12:0]        calc_depth_count,
  output reg  [15:0]        calc_sin,
  output reg  [15:0]        calc_xoff,
  output reg  [15:0]        calc_t0,
  output reg  [31:0]        calc_apod,
  output reg  [5:0]         calc_group,
  input  wire               calc_done,
  input  wire signed [17:0] calc_lead,
  input  wire [32:0]        calc_slope_r0,

  output reg                ctl_start_a,
  output reg                ctl_abort_a,
  output reg                ctl_step_a,
  output reg  [15:0]        ctl_range_a,
  output reg  [15:0]        ctl_aperture_a,

  output reg                acq_start,
  output reg  [5:0]         acq_group,
  output reg  [2:0]         acq_angle,
  output reg                acq_last,
  output reg                desc_taken,
  output reg  [5:0]         desc_group,
  output reg  [2:0]         desc_angle,
  output reg                desc_last,

  output wire               status_acquiring,
  output wire               status_pending,
  output reg                err_drop,
  output reg                err_early,
  output reg                err_orphan,
  output reg                cnt_acq_inc
);

  localparam IDLE  = 3'd0;
  localparam PREP  = 3'd1;
  localparam READY = 3'd2;
  localparam ACQ   = 3'd3;
  localparam DRAIN = 3'd4;

  // Step decisions wait this long after preparation ends, so that a step
  // reaches the partition port 18 cycles after the last load word does.
  localparam PREP_HOLD = 5'd15;

  // A beam line-7 pulse frees the throttle this many cycles later, which
  // puts the next step on the partition port 18 cycles after beam_valid.
  localparam LINE7_DELAY = 15;

  // A drain ends after this many cycles even when a line 7 is still missing.
  // A normal drain takes under 200 cycles. Only a partial sum dropped by an
  // overflow keeps a line 7 from coming, and the drain must not wait for it.
  localparam [9:0] DRAIN_LIMIT = 10'd1023;

  reg  [2:0]         state;
  reg                pending_full;
  reg  [2:0]         pending_angle;
  reg  [5:0]         pending_group;
  reg                pending_last;
  reg  [2:0]         cur_angle;
  reg  [5:0]         cur_group;
  reg                cur_last;
  reg                zero_given;
  reg                counted;

  reg  [12:0]        copy_depth_count;
  reg  [15:0]        copy_ap_max;
  reg  [12:0]        steps_left;
  reg  [16:0]        range_k;
  reg  [32:0]        aperture_acc;
  reg  signed [15:0] need;
  reg  [4:0]         hold;
  reg  [1:0]         throttle_count;
  reg  [1:0]         outstanding;
  reg  [LINE7_DELAY-1:0] line7_delay;
  reg  [9:0]         drain_cycles;

  wire               take = (state == IDLE) && parts_ready && (pending_full || tx_valid_q);
  wire [2:0]         take_angle = pending_full ? pending_angle : tx_angle_q;
  wire [5:0]         take_group = pending_full ? pending_group : tx_group_q;
  wire               take_last = pending_full ? pending_last : tx_last_q;
  wire               copy_clk;

  wire               sync_zero = tx_sync_q && ((state == PREP) || (state == READY) || take);
  wire               sync_abort = tx_sync_q && ((state == ACQ) || (state == DRAIN));
  wire               sync_orphan = tx_sync_q && (state == IDLE) && !take;

  wire               line7_late = line7_delay[LINE7_DELAY-1];
  // The front still shows the previous transmit in the cycle after a time
  // zero, while ctl_start_a clears it.
  wire               front_ok = need[15] || (({1'b0, front} > need) && !ctl_start_a);
  wire               throttle_ok = (throttle_count < 2'd3) || line7_late;
  wire               issue = (state == ACQ) && (steps_left != 13'd0) && !tx_sync_q
                          && (hold == 5'd0) && front_ok && throttle_ok;
  wire [24:0]        aperture_raw = aperture_acc[32:8];
  wire [15:0]        aperture_k = (aperture_raw > {9'd0, copy_ap_max}) ? copy_ap_max : aperture_raw[15:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [18:0] need_sum = $signed({2'b00, calc_start_depth, 1'b0}) + $signed({calc_lead[17], calc_lead}) + 19'sd16;
  /* verilator lint_on UNUSEDSIGNAL */
  wire               acq_begin = ((state == PREP) && calc_done && (zero_given || tx_sync_q))
                              || ((state == READY) && tx_sync_q);

  assign status_acquiring = (state != IDLE);
  assign calc_ap_max = copy_ap_max;
  assign calc_depth_count = copy_depth_count;
  assign status_pending = pending_full;

  // copy the tables when a descriptor is taken
  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always @(posedge copy_clk) begin
    calc_elem_pitch <= elem_pitch;
    calc_line_pitch <= line_pitch;
    calc_start_depth <= start_depth;
    calc_ap_slope <= ap_slope;
    calc_apod <= apod;
    calc_sin <= ang_sin[16*take_angle +: 16];
    calc_xoff <= ang_xoff[16*take_angle +: 16];
    calc_t0 <= ang_t0[16*take_angle +: 16];
    calc_group <= take_group;
    copy_depth_count <= depth_count;
    copy_ap_max <= ap_max;
    cur_angle <= take_angle;
    cur_group <= take_group;
    cur_last <= take_last;
  end

  // pending descriptor register
  always @(posedge clk) begin
    if (rst_core) begin
      pending_full <= 1'b0;
      err_drop <= 1'b0;
    end else begin
      err_drop <= 1'b0;
      if (take) begin
        pending_full <= pending_full && tx_valid_q;
      end else if (tx_valid_q && pending_full) begin
        err_drop <= 1'b1;
      end else if (tx_valid_q) begin
        pending_full <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (tx_valid_q && (!pending_full || take)) begin
      pending_angle <= tx_angle_q;
      pending_group <= tx_group_q;
      pending_last <= tx_last_q;
    end
  end

  // sequence states
  always @(posedge clk) begin
    if (rst_core) begin
      state <= IDLE;
      zero_given <= 1'b0;
      counted <= 1'b0;
      calc_start <= 1'b0;
      acq_start <= 1'b0;
      cnt_acq_inc <= 1'b0;
    end else begin
      calc_start <= take;
      acq_start <= 1'b0;
      cnt_acq_inc <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= PREP;
            zero_given <= tx_sync_q;
          end
        end
        PREP: begin
          if (tx_sync_q) begin
            zero_given <= 1'b1;
          end
          if (calc_done) begin
            state <= (zero_given || tx_sync_q) ? ACQ : READY;
            acq_start <= zero_given || tx_sync_q;
          end
        end
        READY: begin
          if (tx_sync_q) begin
            state <= ACQ;
            acq_start <= 1'b1;
          end
        end
        ACQ: begin
          if (tx_sync_q) begin
            state <= DRAIN;
            counted <= 1'b0;
          end else if (issue && (steps_left == 13'd1)) begin
            state <= DRAIN;
            counted <= 1'b1;
          end else if (steps_left == 13'd0) begin
            state <= DRAIN;
            counted <= 1'b1;
          end
        end
        DRAIN: begin
          if ((outstanding == 2'd0) || (drain_cycles == DRAIN_LIMIT)) begin
            state <= IDLE;
            cnt_acq_inc <= counted && (outstanding == 2'd0);
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // count the cycles of a drain
  always @(posedge clk) begin
    if (rst_core || (state != DRAIN)) begin
      drain_cycles <= 10'd0;
    end else begin
      drain_cycles <= drain_cycles + 10'd1;
    end
  end

  // descriptor and acquisition outputs
  always @(posedge clk) begin
    if (rst_core) begin
      desc_taken <= 1'b0;
    end else begin
      desc_taken <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      desc_group <= take_group;
      desc_angle <= take_angle;
      desc_last <= take_last;
    end
    if (acq_begin) begin
      acq_group <= cur_group;
      acq_angle <= cur_angle;
      acq_last <= cur_last;
    end
  end

  // sync outcomes
  always @(posedge clk) begin
    if (rst_core) begin
      ctl_start_a <= 1'b0;
      ctl_abort_a <= 1'b0;
      err_early <= 1'b0;
      err_orphan <= 1'b0;
    end else begin
      ctl_start_a <= sync_zero;
      ctl_abort_a <= sync_abort;
      err_early <= sync_abort;
      err_orphan <= sync_orphan;
    end
  end

  // step terms of the next output sample
  always @(posedge clk) begin
    if (calc_done) begin
      range_k <= {1'b0, calc_start_depth};
      aperture_acc <= calc_slope_r0;
      need <= {need_sum[18], need_sum[18:4]};
    end else if (issue) begin
      range_k <= range_k + 17'd8;
      aperture_acc <= aperture_acc + {14'd0, calc_ap_slope, 3'd0};
      need <= need + 16'sd1;
    end
  end

  // step issue and throttle
  always @(posedge clk) begin
    if (rst_core || take) begin
      steps_left <= 13'd0;
      hold <= 5'd0;
      throttle_count <= 2'd0;
      outstanding <= 2'd0;
      line7_delay <= {LINE7_DELAY{1'b0}};
      ctl_step_a <= 1'b0;
    end else begin
      line7_delay <= {line7_delay[LINE7_DELAY-2:0], beam_line7_done};
      ctl_step_a <= issue;
      if (calc_done) begin
        steps_left <= copy_depth_count;
        hold <= PREP_HOLD;
      end else begin
        if (issue) begin
          steps_left <= steps_left - 13'd1;
        end
        if (hold != 5'd0) begin
          hold <= hold - 5'd1;
        end
      end
      if (issue && !line7_late) begin
        throttle_count <= throttle_count + 2'd1;
      end else if (!issue && line7_late && (throttle_count != 2'd0)) begin
        throttle_count <= throttle_count - 2'd1;
      end
      if (issue && !beam_line7_done) begin
        outstanding <= outstanding + 2'd1;
      end else if (!issue && beam_line7_done && (outstanding != 2'd0)) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      ctl_range_a <= range_k[15:0];
      ctl_aperture_a <= aperture_k;
    end
  end

endmodule
