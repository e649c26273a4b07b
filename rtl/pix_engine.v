// Pixel engine
module pix_engine (
  input  wire         clk,
  input  wire         rst_core,

  input  wire         desc_taken,
  input  wire         acq_done,
  input  wire         acq_last,

  input  wire         pass_req,
  input  wire [5:0]   pass_group,
  input  wire [2:0]   pass_angle,
  input  wire         pass_last,

  input  wire         env_wr_valid,
  input  wire [2:0]   env_wr_bank,
  input  wire [7:0]   env_wr_addr,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [12:0]  depth_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [15:0]  start_depth,
  input  wire [15:0]  grid_x0,
  input  wire [15:0]  grid_z0,
  input  wire [15:0]  grid_dx,
  input  wire [15:0]  grid_dz,
  input  wire [15:0]  line_recip,
  input  wire [127:0] ang_xoff,
  input  wire [191:0] ang_tanp,
  input  wire [127:0] ang_sec,
  input  wire [127:0] ang_weight,

  output wire [7:0]   beam_rd_en,
  output wire [63:0]  beam_rd_addr,
  output wire [2:0]   beam_rd_lane,
  input  wire         beam_rd_valid,
  input  wire [31:0]  beam_rd_even,
  input  wire [31:0]  beam_rd_odd,

  output reg          img_rd_en,
  output reg  [2:0]   img_rd_bank,
  output reg  [10:0]  img_rd_addr,
  output reg          img_wr_en,
  output reg  [2:0]   img_wr_bank,
  output reg  [10:0]  img_wr_addr,
  output reg  [38:0]  img_wr_data,
  input  wire         img_rd_valid,
  input  wire [38:0]  img_rd_data,

  input  wire         status_clear,
  input  wire         status_band_out,
  output reg          band_done,

  output reg          cnt_pixel_inc,
  output reg          cnt_busy_inc,
  output reg          err_overrun
);

  localparam [2:0] S_IDLE  = 3'd0;
  localparam [2:0] S_SETUP = 3'd1;
  localparam [2:0] S_CHECK = 3'd2;
  localparam [2:0] S_STEP  = 3'd3;
  localparam [2:0] S_READY = 3'd4;
  localparam [2:0] S_NEXT  = 3'd5;
  localparam [2:0] S_DRAIN = 3'd6;
  localparam [2:0] S_DONE  = 3'd7;

  // band grids
  // A band closes when its tx_last acquisition completes. An aborted one leaves the band open, so
  // that the descriptors after it add to the band and copy no grid.
  reg         band_open;
  reg  [1:0]  band_slot;
  reg         done_valid;
  reg  [1:0]  done_slot;
  reg         done_lost;
  wire [2:0]  slot_used;
  wire        free_none;
  reg  [1:0]  free_slot;
  reg  [2:0]  run_grid;
  reg  [63:0] grid_slot0;
  reg  [63:0] grid_slot1;
  reg  [63:0] grid_slot2;
  wire        band_first;

  assign band_first = desc_taken && !band_open;

  // pass requests and the span rule
  // A pass that waits for the band output or the image clear stays at the head of the queue and
  // counts as running, so the queue holds the head and one pass behind it, or one pass behind a
  // running pass.
  reg       prev_valid;
  reg [5:0] prev_group;
  reg [2:0] prev_angle;
  reg       head_valid;
  reg [5:0] head_group;
  reg [2:0] head_angle;
  reg       head_last;
  reg       head_extend;
  reg [1:0] head_slot;
  reg       head_lost;
  reg       next_valid;
  reg [5:0] next_group;
  reg [2:0] next_angle;
  reg       next_last;
  reg       next_extend;
  reg [1:0] next_slot;
  reg       next_lost;
  reg       drop_overrun;
  reg [2:0] state;
  wire      pass_start;
  wire      running;
  wire      req_lost;
  wire      req_taken;
  wire      extend;
  wire      head_hit;
  wire      next_hit;

  assign pass_start = (state == S_IDLE) && head_valid && !status_clear && !status_band_out;
  assign running = (state != S_IDLE) && (state != S_DONE);
  assign req_lost = done_lost || (band_first && free_none);
  assign req_taken = pass_req && !req_lost && (!head_valid || (!next_valid && !running));
  assign extend = prev_valid && (prev_group + 6'd1 == pass_group) && (prev_angle == pass_angle) &&
                  (pass_group != 6'd0);

  // A newer acquisition that completes has written every depth of its parity, so a held pass of
  // the same parity, or one that looks up that parity across its seam, has lost those words.
  assign head_hit = pass_req && (head_extend || (head_group[0] == pass_group[0]));
  assign next_hit = pass_req && (next_extend || (next_group[0] == pass_group[0]));

  always @(posedge clk) begin
    if (rst_core) begin
      prev_valid <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      drop_overrun <= 1'b0;
    end else begin
      drop_overrun <= pass_req && !req_taken;
      if (pass_req) begin
        prev_valid <= ~pass_last;
        prev_group <= pass_group;
        prev_angle <= pass_angle;
      end

      // move the queue up as the head starts
      if (pass_start) begin
        head_valid <= next_valid;
        head_group <= next_group;
        head_angle <= next_angle;
        head_last <= next_last;
        head_extend <= next_extend;
        head_slot <= next_slot;
        head_lost <= next_lost || next_hit;
        next_valid <= 1'b0;
      end else begin
        head_lost <= head_lost || head_hit;
        next_lost <= next_lost || next_hit;
      end

      // store a request behind the passes held
      if (req_taken && (!head_valid || pass_start)) begin
        head_valid <= 1'b1;
        head_group <= pass_group;
        head_angle <= pass_angle;
        head_last <= pass_last;
        head_extend <= extend;
        head_slot <= done_slot;
        head_lost <= 1'b0;
      end else if (req_taken) begin
        next_valid <= 1'b1;
        next_group <= pass_group;
        next_angle <= pass_angle;
        next_last <= pass_last;
        next_extend <= extend;
        next_slot <= done_slot;
        next_lost <= 1'b0;
      end
    end
  end

  // open and close bands, and keep the slot of a completed acquisition until its pass request
  always @(posedge clk) begin
    if (rst_core) begin
      band_open <= 1'b0;
      done_valid <= 1'b0;
      done_lost <= 1'b0;
    end else begin
      if (acq_done) begin
        band_open <= !acq_last;
      end else if (desc_taken) begin
        band_open <= 1'b1;
      end
      if (acq_done) begin
        done_valid <= 1'b1;
        done_lost <= 1'b0;
      end else if (pass_req) begin
        done_valid <= 1'b0;
      end else if (band_first && free_none) begin
        done_lost <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (band_first) begin
      band_slot <= free_slot;
    end
    if (acq_done) begin
      done_slot <= band_slot;
    end
  end

  // choose a band's slot
  // The choice is made in the cycle of the band's first descriptor, from what names each slot then.
  // All three are named only when a band opens as the closing acquisition completes beside two held
  // passes, and the band then takes that acquisition's slot and drops its pass request.
  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : slot_use
      assign slot_used[k] = (band_open && band_slot == k) ||
                            (done_valid && !done_lost && done_slot == k) ||
                            (running && run_grid[k]) || (head_valid && head_slot == k) ||
                            (next_valid && next_slot == k);
    end
  endgenerate

  assign free_none = &slot_used;

  always @(*) begin
    if (!slot_used[0]) begin
      free_slot = 2'd0;
    end else if (!slot_used[1]) begin
      free_slot = 2'd1;
    end else if (!slot_used[2]) begin
      free_slot = 2'd2;
    end else begin
      free_slot = done_slot;
    end
  end

  // copy the grid at the first descriptor of a band
  always @(posedge clk) begin
    if (band_first && free_slot == 2'd0) begin
      grid_slot0 <= {grid_dz, grid_dx, grid_z0, grid_x0};
    end
    if (band_first && free_slot == 2'd1) begin
      grid_slot1 <= {grid_dz, grid_dx, grid_z0, grid_x0};
    end
    if (band_first && free_slot == 2'd2) begin
      grid_slot2 <= {grid_dz, grid_dx, grid_z0, grid_x0};
    end
  end

  // pass parameters, copied at pass start
  reg         run_lost;
  wire        run_extend;
  wire        run_hit;
  reg         parity;
  reg         last;
  reg  [9:0]  span_lo;
  reg  [9:0]  span_hi;
  reg  [15:0] recip;
  reg  [15:0] depth0;
  reg  signed [11:0] depth_limit;
  reg  [15:0] xoff;
  reg  [23:0] tanp;
  reg  [15:0] sec;
  reg  [15:0] weight;
  wire [63:0] grid;

  assign run_extend = (span_lo[2:0] == 3'd7);
  assign run_hit = pass_req && (run_extend || (parity == pass_group[0]));
  assign grid = ({64{run_grid[0]}} & grid_slot0) | ({64{run_grid[1]}} & grid_slot1) |
                ({64{run_grid[2]}} & grid_slot2);

  always @(posedge clk) begin
    if (pass_start) begin
      run_grid <= 3'b001 << head_slot;
      run_lost <= head_lost || head_hit;
      parity <= head_group[0];
      last <= head_last;
      span_lo <= {1'b0, head_group, 3'd0} - {9'd0, head_extend};
      span_hi <= {1'b0, head_group, 3'd7};
      recip <= line_recip;
      depth0 <= start_depth;
      depth_limit <= {1'b0, depth_count[12:2]} - 12'sd2;
      xoff <= ang_xoff[16*head_angle +: 16];
      tanp <= ang_tanp[24*head_angle +: 24];
      sec <= ang_sec[16*head_angle +: 16];
      weight <= ang_weight[16*head_angle +: 16];
    end else if (run_hit) begin
      run_lost <= 1'b1;
    end
  end

  // pass constants, one shared radix-4 multiplier
  reg  [2:0]  mul_step;
  reg         mul_load;
  reg  [41:0] mul_acc;
  reg  [41:0] mul_cand;
  reg  [18:0] mul_plier;
  reg  [41:0] mul_term;
  wire        mul_last;
  reg  [41:0] setup_cand;
  reg  [16:0] setup_plier;
  reg  [41:0] setup_addend;

  reg  [31:0] du_col;
  reg  [39:0] du_row;
  reg  [28:0] dd_row;
  reg  [39:0] lo_next;
  reg  [39:0] hi_next;

  // Booth digit of the two low multiplier bits
  always @(*) begin
    case (mul_plier[2:0])
      3'b001, 3'b010: mul_term = mul_cand;
      3'b011: mul_term = mul_cand << 1;
      3'b100: mul_term = ~(mul_cand << 1) + 42'd1;
      3'b101, 3'b110: mul_term = ~mul_cand + 42'd1;
      default: mul_term = 42'd0;
    endcase
  end

  // stop once the remaining digits are all zero
  assign mul_last = (mul_plier[18:2] == 17'd0) || (mul_plier[18:2] == 17'h1ffff);

  // operands of each step
  always @(*) begin
    setup_cand = {26'd0, recip};
    setup_plier = {1'b0, grid[47:32]};
    setup_addend = 42'd0;
    case (mul_step)
      3'd0: begin
        setup_cand = {26'd0, recip};
        setup_plier = {1'b0, grid[47:32]};
      end
      3'd1: begin
        setup_cand = {{18{tanp[23]}}, tanp};
        setup_plier = {1'b0, grid[63:48]};
      end
      3'd2: begin
        setup_cand = {10'd0, du_col};
        setup_plier = 17'd1;
        setup_addend = {{16{span_lo[9]}}, span_lo, 16'd0};
      end
      3'd3: begin
        setup_cand = {10'd0, du_col};
        setup_plier = 17'd1;
        setup_addend = {{16{span_hi[9]}}, span_hi, 16'd0};
      end
      3'd4: begin
        setup_cand = {{18{tanp[23]}}, tanp};
        setup_plier = {1'b0, grid[31:16]};
      end
      3'd5: begin
        setup_cand = {26'd0, recip};
        setup_plier = {grid[15], grid[15:0]} - {xoff[15], xoff};
        setup_addend = mul_acc;
      end
      3'd6: begin
        setup_cand = {26'd0, sec};
        setup_plier = {1'b0, grid[31:16]};
        setup_addend = ~{12'd0, depth0, 14'd0} + 42'd1;
      end
      default: begin
        setup_cand = {26'd0, sec};
        setup_plier = {1'b0, grid[63:48]};
      end
    endcase
  end

  always @(posedge clk) begin
    if (pass_start) begin
      mul_step <= 3'd0;
      mul_load <= 1'b1;
    end else if (state == S_SETUP) begin
      if (mul_load) begin
        mul_load <= 1'b0;
        mul_acc <= setup_addend;
        mul_cand <= setup_cand;
        mul_plier <= {setup_plier[16], setup_plier, 1'b0};
      end else begin
        mul_acc <= mul_acc + mul_term;
        mul_cand <= mul_cand << 2;
        mul_plier <= {{2{mul_plier[18]}}, mul_plier[18:2]};
        if (mul_last) begin
          mul_load <= 1'b1;
          mul_step <= mul_step + 3'd1;
        end
      end
    end
  end

  // row scout: span pointers and depth of the next row
  reg  [8:0]  row;
  reg  signed [31:0] depth_q16;
  reg  [39:0] u_first;
  reg  [39:0] u_end;
  reg  [5:0]  col_first;
  reg  [5:0]  col_end;
  reg  [1:0]  move_first;
  reg  [1:0]  move_end;
  wire [39:0] mul_sum;
  wire        setup_done;
  wire signed [15:0] depth_int;
  wire        depth_low;
  wire        depth_high;
  wire        right_first;
  wire        left_first;
  wire        right_end;
  wire        left_end;
  wire        row_take;
  wire signed [31:0] depth_next;
  reg  [39:0] step_first;
  reg  [39:0] step_end;

  assign mul_sum = mul_acc[39:0] + mul_term[39:0];
  assign setup_done = (state == S_SETUP) && !mul_load && mul_last && (mul_step == 3'd7);
  assign depth_int = depth_q16[31:16];
  assign depth_low = depth_q16[31];
  assign depth_high = depth_int > {{4{depth_limit[11]}}, depth_limit};
  assign depth_next = depth_q16 + {3'd0, dd_row};

  // compare against the span ends: L >= B is u >= B << 16
  assign right_first = (col_first != 6'd32) && ($signed(u_first[39:16]) < $signed({{14{span_lo[9]}}, span_lo}));
  assign left_first = (col_first != 6'd0) && ($signed(u_first) >= $signed(lo_next));
  assign right_end = (col_end != 6'd32) && ($signed(u_end[39:16]) < $signed({{14{span_hi[9]}}, span_hi}));
  assign left_end = (col_end != 6'd0) && ($signed(u_end) >= $signed(hi_next));

  always @(*) begin
    if (state == S_NEXT) begin
      step_first = du_row;
      step_end = du_row;
    end else begin
      step_first = move_first[1] ? ~{8'd0, du_col} + 40'd1 : {8'd0, du_col};
      step_end = move_end[1] ? ~{8'd0, du_col} + 40'd1 : {8'd0, du_col};
    end
  end

  // store the setup products
  always @(posedge clk) begin
    if (state == S_SETUP && !mul_load && mul_last) begin
      case (mul_step)
        3'd0: du_col <= mul_sum[31:0];
        3'd1: du_row <= mul_sum;
        3'd2: lo_next <= mul_sum;
        3'd3: hi_next <= mul_sum;
        3'd6: depth_q16 <= mul_sum[34:3];
        3'd7: dd_row <= mul_sum[31:3];
        default: ;
      endcase
    end else if (state == S_NEXT) begin
      depth_q16 <= depth_next;
    end
  end

  always @(posedge clk) begin
    if (state == S_SETUP && !mul_load && mul_last && mul_step == 3'd5) begin
      u_first <= mul_sum;
      u_end <= mul_sum;
    end else if (state == S_NEXT || (state == S_STEP && move_first != 2'd0)) begin
      u_first <= u_first + step_first;
    end
    if (state == S_NEXT || (state == S_STEP && move_end != 2'd0)) begin
      u_end <= u_end + step_end;
    end
  end

  // pass state
  reg         issue_valid;
  reg  [15:0] pipe_valid;
  wire        drained;

  assign drained = !issue_valid && (pipe_valid == 16'd0) && !img_wr_en;

  always @(posedge clk) begin
    if (rst_core) begin
      state <= S_IDLE;
      band_done <= 1'b0;
      cnt_busy_inc <= 1'b0;
    end else begin
      band_done <= 1'b0;
      cnt_busy_inc <= (state != S_IDLE) || pass_start;
      case (state)
        S_IDLE: begin
          if (pass_start) begin
            state <= S_SETUP;
          end
        end
        S_SETUP: begin
          if (setup_done) begin
            state <= S_CHECK;
          end
        end
        S_CHECK: begin
          if (depth_low) begin
            state <= S_NEXT;
          end else if (depth_high) begin
            state <= S_DRAIN;
          end else if (right_first || left_first || right_end || left_end) begin
            state <= S_STEP;
          end else if (col_end > col_first) begin
            state <= S_READY;
          end else begin
            state <= S_NEXT;
          end
        end
        S_STEP: begin
          state <= S_CHECK;
        end
        S_READY: begin
          if (row_take) begin
            state <= S_NEXT;
          end
        end
        S_NEXT: begin
          if (row == 9'd511) begin
            state <= S_DRAIN;
          end else if (!depth_next[31]) begin
            state <= S_CHECK;
          end
        end
        S_DRAIN: begin
          if (drained) begin
            state <= S_DONE;
            band_done <= last;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // span pointers and row counter
  always @(posedge clk) begin
    if (setup_done) begin
      row <= 9'd0;
      col_first <= 6'd0;
      col_end <= 6'd0;
    end else if (state == S_NEXT) begin
      row <= row + 9'd1;
    end else if (state == S_STEP) begin
      if (move_first[0]) begin
        col_first <= col_first + 6'd1;
      end else if (move_first[1]) begin
        col_first <= col_first - 6'd1;
      end
      if (move_end[0]) begin
        col_end <= col_end + 6'd1;
      end else if (move_end[1]) begin
        col_end <= col_end - 6'd1;
      end
    end
    move_first <= {left_first, right_first};
    move_end <= {left_end, right_end};
  end

  // depth reached by the writes into each parity since its last completed acquisition
  // The writes of a running or aborted acquisition stay marked until an acquisition of the same
  // parity completes, which rewrites every depth.
  wire [9:0] env_wr_depth;
  wire       env_wr_parity;
  reg  [1:0] reach_valid;
  reg  [9:0] reach_depth0;
  reg  [9:0] reach_depth1;

  assign env_wr_depth = {env_wr_addr[6:0], env_wr_bank};
  assign env_wr_parity = env_wr_addr[7];

  always @(posedge clk) begin
    if (rst_core) begin
      reach_valid <= 2'b00;
    end else begin
      if (pass_req) begin
        reach_valid[pass_group[0]] <= 1'b0;
      end else if (env_wr_valid) begin
        reach_valid[env_wr_parity] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (env_wr_valid && !env_wr_parity && (!reach_valid[0] || env_wr_depth > reach_depth0)) begin
      reach_depth0 <= env_wr_depth;
    end
    if (env_wr_valid && env_wr_parity && (!reach_valid[1] || env_wr_depth > reach_depth1)) begin
      reach_depth1 <= env_wr_depth;
    end
  end

  // check each row against those writes in its own parity, and across the seam in the other one
  wire       row_checked;
  wire       reached0;
  wire       reached1;
  wire       own_hit;
  wire       seam_hit;

  assign row_checked = (state == S_CHECK) && !depth_low && !depth_high &&
                       !(right_first || left_first || right_end || left_end);
  assign reached0 = reach_valid[0] && ({1'b0, reach_depth0} + 11'd1 >= {1'b0, depth_int[9:0]});
  assign reached1 = reach_valid[1] && ({1'b0, reach_depth1} + 11'd1 >= {1'b0, depth_int[9:0]});
  assign own_hit = parity ? reached1 : reached0;
  assign seam_hit = parity ? reached0 : reached1;

  always @(posedge clk) begin
    if (rst_core) begin
      err_overrun <= 1'b0;
    end else begin
      err_overrun <= drop_overrun || (row_checked && (run_lost || own_hit || (run_extend && seam_hit)));
    end
  end

  // issue one pixel a cycle, two when lines L and L+1 lie in different groups
  reg  [4:0]  issue_col;
  reg  [19:0] issue_u;
  reg         issue_second;
  reg  [8:0]  issue_row;
  reg  [9:0]  issue_depth;
  reg  [9:0]  issue_depth1;
  reg  [7:0]  issue_fd;
  reg  [5:0]  issue_end;
  wire        issue_split;
  wire        issue_final;
  wire        hold_env;
  wire        hold_img;
  wire        fire;
  wire        pixel_fire;
  wire        row_more;
  wire        issue_parity;
  reg  [14*16-1:0] pipe_addr;

  assign issue_split = (issue_u[18:16] == 3'd7);
  assign issue_final = !issue_split || issue_second;

  // an envelope write takes the bank, the engine waits
  assign hold_env = env_wr_valid && (env_wr_bank == issue_depth[2:0] || env_wr_bank == issue_depth1[2:0]);

  // the write-back of the pixel issued 7 cycles earlier would meet this image read
  assign hold_img = issue_final && pipe_valid[7] && (pipe_addr[14*7 +: 3] == issue_col[2:0]);

  assign fire = issue_valid && !hold_env && !hold_img;
  assign pixel_fire = fire && issue_final;
  assign row_more = ({1'b0, issue_col} + 6'd1) < issue_end;
  assign row_take = (state == S_READY) && (!issue_valid || (pixel_fire && !row_more));
  assign issue_parity = issue_u[19] ^ (issue_split && issue_second);

  always @(posedge clk) begin
    if (rst_core) begin
      issue_valid <= 1'b0;
      issue_second <= 1'b0;
    end else begin
      if (fire && !issue_final) begin
        issue_second <= 1'b1;
      end else if (pixel_fire) begin
        issue_second <= 1'b0;
      end
      if (row_take) begin
        issue_valid <= 1'b1;
      end else if (pixel_fire && !row_more) begin
        issue_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (row_take) begin
      issue_col <= col_first[4:0];
      issue_u <= u_first[19:0];
      issue_row <= row;
      issue_depth <= depth_int[9:0];
      issue_depth1 <= depth_int[9:0] + 10'd1;
      issue_fd <= depth_q16[15:8];
      issue_end <= col_end;
    end else if (pixel_fire) begin
      issue_col <= issue_col + 5'd1;
      issue_u <= issue_u + du_col[19:0];
    end
  end

  // beam reads at depths D and D+1, always one even and one odd bank
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : beam_port
      assign beam_rd_en[b] = fire && (issue_depth[2:0] == b || issue_depth1[2:0] == b);
      assign beam_rd_addr[8*b +: 8] = {issue_parity, (issue_depth[2:0] == b) ? issue_depth[9:3] : issue_depth1[9:3]};
    end
  endgenerate

  assign beam_rd_lane = issue_u[18:16];

  // pixel pipeline, stage k holds the pixel issued k cycles ago
  reg  [8*7-1:0]  pipe_fu;
  reg  [8*10-1:0] pipe_fd;
  reg  [3*14-1:0] pipe_fwd;
  reg  [2:0]      fwd_new;
  wire [13:0]     issue_addr;
  integer j;

  assign issue_addr = {issue_row, issue_col};

  // find the youngest update of this address still before its write
  always @(*) begin
    fwd_new = 3'd0;
    for (j = 6; j >= 1; j = j - 1) begin
      if (pipe_valid[j] && pipe_addr[14*j +: 14] == issue_addr) begin
        fwd_new = j[2:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_core) begin
      pipe_valid <= 16'd0;
    end else begin
      pipe_valid <= {pipe_valid[14:1], pixel_fire, 1'b0};
    end
    pipe_addr <= {pipe_addr[14*15-1:14], issue_addr, 14'd0};
    pipe_fu <= {pipe_fu[8*6-1:0], issue_u[15:8]};
    pipe_fd <= {pipe_fd[8*9-1:0], issue_fd};
    pipe_fwd <= {pipe_fwd[3*13-1:0], fwd_new};
  end

  // beam return tags: valid, first half of a split, depth parity
  reg [5:0] beam_tag_valid;
  reg [5:0] beam_tag_first;
  reg [5:0] beam_tag_split;
  reg [5:0] beam_tag_odd;

  always @(posedge clk) begin
    if (rst_core) begin
      beam_tag_valid <= 6'd0;
    end else begin
      beam_tag_valid <= {beam_tag_valid[4:0], fire};
    end
    beam_tag_first <= {beam_tag_first[4:0], issue_split && !issue_second};
    beam_tag_split <= {beam_tag_split[4:0], issue_split};
    beam_tag_odd <= {beam_tag_odd[4:0], issue_depth[0]};
  end

  // interpolation
  reg  [31:0] beam_even_q;
  reg  [31:0] beam_odd_q;
  wire [31:0] word_d;
  wire [31:0] word_d1;
  reg  [15:0] split_d;
  reg  [15:0] split_d1;
  wire [15:0] e00;
  wire [15:0] e01;

  // engine register
  always @(posedge clk) begin
    if (beam_rd_valid) begin
      beam_even_q <= beam_rd_even;
      beam_odd_q <= beam_rd_odd;
    end
  end

  assign word_d = beam_tag_odd[5] ? beam_odd_q : beam_even_q;
  assign word_d1 = beam_tag_odd[5] ? beam_even_q : beam_odd_q;
  assign e00 = beam_tag_split[5] ? split_d : word_d[15:0];
  assign e01 = beam_tag_split[5] ? split_d1 : word_d1[15:0];

  // keep line L of a split until line L+1 returns
  always @(posedge clk) begin
    if (beam_tag_valid[5] && beam_tag_first[5]) begin
      split_d <= word_d[15:0];
      split_d1 <= word_d1[15:0];
    end
  end

  // stage 7: lines L and L+1 at depths D and D+1
  reg  [15:0] s7_e0;
  reg  [15:0] s7_e1;
  reg  [16:0] s7_diff0;
  reg  [16:0] s7_diff1;

  always @(posedge clk) begin
    s7_e0 <= e00;
    s7_e1 <= e01;
    s7_diff0 <= {1'b0, word_d[31:16]} - {1'b0, e00};
    s7_diff1 <= {1'b0, word_d1[31:16]} - {1'b0, e01};
  end

  // stage 8: lateral products, fu in two nibbles
  reg  [15:0] s8_e0;
  reg  [15:0] s8_e1;
  reg  [20:0] s8_p0_low;
  reg  [20:0] s8_p0_high;
  reg  [20:0] s8_p1_low;
  reg  [20:0] s8_p1_high;
  wire [7:0]  fu7;

  assign fu7 = pipe_fu[8*6 +: 8];

  always @(posedge clk) begin
    s8_e0 <= s7_e0;
    s8_e1 <= s7_e1;
    s8_p0_low <= $signed(s7_diff0) * $signed({1'b0, fu7[3:0]});
    s8_p0_high <= $signed(s7_diff0) * $signed({1'b0, fu7[7:4]});
    s8_p1_low <= $signed(s7_diff1) * $signed({1'b0, fu7[3:0]});
    s8_p1_high <= $signed(s7_diff1) * $signed({1'b0, fu7[7:4]});
  end

  // stage 9: a and b
  reg  [15:0] s9_a;
  reg  [15:0] s9_b;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [25:0] sum_a;
  wire [25:0] sum_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_a = {2'd0, s8_e0, 8'd0} + {{5{s8_p0_low[20]}}, s8_p0_low} + {{1{s8_p0_high[20]}}, s8_p0_high, 4'd0};
  assign sum_b = {2'd0, s8_e1, 8'd0} + {{5{s8_p1_low[20]}}, s8_p1_low} + {{1{s8_p1_high[20]}}, s8_p1_high, 4'd0};

  always @(posedge clk) begin
    s9_a <= sum_a[23:8];
    s9_b <= sum_b[23:8];
  end

  // stage 10: depth difference
  reg  [15:0] s10_a;
  reg  [16:0] s10_diff;

  always @(posedge clk) begin
    s10_a <= s9_a;
    s10_diff <= {1'b0, s9_b} - {1'b0, s9_a};
  end

  // stage 11: depth products, fd in two nibbles
  reg  [15:0] s11_a;
  reg  [20:0] s11_p_low;
  reg  [20:0] s11_p_high;
  wire [7:0]  fd10;

  assign fd10 = pipe_fd[8*9 +: 8];

  always @(posedge clk) begin
    s11_a <= s10_a;
    s11_p_low <= $signed(s10_diff) * $signed({1'b0, fd10[3:0]});
    s11_p_high <= $signed(s10_diff) * $signed({1'b0, fd10[7:4]});
  end

  // stage 12: v
  reg  [15:0] s12_v;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [25:0] sum_v;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_v = {2'd0, s11_a, 8'd0} + {{5{s11_p_low[20]}}, s11_p_low} + {{1{s11_p_high[20]}}, s11_p_high, 4'd0};

  always @(posedge clk) begin
    s12_v <= sum_v[23:8];
  end

  // stage 13: weight products, four nibbles
  reg  [19:0] s13_w0;
  reg  [19:0] s13_w1;
  reg  [19:0] s13_w2;
  reg  [19:0] s13_w3;

  always @(posedge clk) begin
    s13_w0 <= s12_v * weight[3:0];
    s13_w1 <= s12_v * weight[7:4];
    s13_w2 <= s12_v * weight[11:8];
    s13_w3 <= s12_v * weight[15:12];
  end

  // stage 14: weighted value
  reg  [31:0] s14_wv;

  always @(posedge clk) begin
    s14_wv <= {12'd0, s13_w0} + {8'd0, s13_w1, 4'd0} + {4'd0, s13_w2, 8'd0} + {s13_w3, 12'd0};
  end

  // read-modify-write of the image word
  reg  [38:0] img_q;
  reg  [38:0] written1;
  reg  [38:0] written2;
  reg  [38:0] written3;
  reg  [38:0] written4;
  wire [2:0]  fwd13;
  wire [2:0]  fwd14;
  wire [38:0] word_in;
  wire [35:0] acc_sum;
  wire [34:0] acc_new;
  wire [3:0]  count_new;

  assign fwd13 = pipe_fwd[3*12 +: 3];
  assign fwd14 = pipe_fwd[3*13 +: 3];

  // image read at stage 8, so that its data meets the weighted value at stage 14
  always @(posedge clk) begin
    if (rst_core) begin
      img_rd_en <= 1'b0;
    end else begin
      img_rd_en <= pipe_valid[7];
    end
    img_rd_bank <= pipe_addr[14*7 +: 3];
    img_rd_addr <= {pipe_addr[14*7+3 +: 2], pipe_addr[14*7+5 +: 9]};
  end

  // engine register, or an update still on its way to the bank
  always @(posedge clk) begin
    case (fwd13)
      3'd2: img_q <= img_wr_data;
      3'd3: img_q <= written1;
      3'd4: img_q <= written2;
      3'd5: img_q <= written3;
      3'd6: img_q <= written4;
      default: img_q <= img_rd_data;
    endcase
    written1 <= img_wr_data;
    written2 <= written1;
    written3 <= written2;
    written4 <= written3;
  end

  // saturating update, the previous pixel's result bypasses the bank
  assign word_in = (fwd14 == 3'd1) ? img_wr_data : img_q;
  assign acc_sum = {1'b0, word_in[34:0]} + {4'd0, s14_wv};
  assign acc_new = acc_sum[35] ? {35{1'b1}} : acc_sum[34:0];
  assign count_new = (word_in[38:35] == 4'd15) ? 4'd15 : word_in[38:35] + 4'd1;

  // write-back 7 cycles after the read
  always @(posedge clk) begin
    if (rst_core) begin
      img_wr_en <= 1'b0;
      cnt_pixel_inc <= 1'b0;
    end else begin
      img_wr_en <= pipe_valid[14];
      cnt_pixel_inc <= pipe_valid[14];
    end
    img_wr_bank <= pipe_addr[14*14 +: 3];
    img_wr_addr <= {pipe_addr[14*14+3 +: 2], pipe_addr[14*14+5 +: 9]};
    img_wr_data <= {count_new, acc_new};
  end

`ifndef SYNTHESIS
  // Check only once a reset has acted, since the state is random before it
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_core) begin
      checks_armed <= 1'b1;
    end
  end

  // check bank latency
  always @(posedge clk) begin
    if (!rst_core && checks_armed) begin
      if (beam_rd_valid != beam_tag_valid[4]) begin
        $error("pix_engine: beam data not 5 cycles after its read issue");
      end
      if (img_rd_valid != pipe_valid[13]) begin
        $error("pix_engine: image data not 5 cycles after its read issue");
      end
      if (img_rd_en && img_wr_en && img_rd_bank == img_wr_bank) begin
        $error("pix_engine: image read and write-back in bank %0d", img_rd_bank);
      end
      if (beam_tag_valid[5] && !beam_tag_first[5] && !pipe_valid[6]) begin
        $error("pix_engine: beam data without its pixel");
      end
    end
  end
`endif

endmodule
