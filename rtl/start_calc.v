// Start values and partition settings
module start_calc (
  input  wire               clk,
  input  wire               rst_core,
  input  wire               start,
  input  wire [15:0]        elem_pitch,
  input  wire [15:0]        line_pitch,
  input  wire [15:0]        start_depth,
  input  wire [15:0]        ap_slope,
  input  wire [15:0]        ap_max,
  input  wire [12:0]        depth_count,
  input  wire [15:0]        ang_sin,
  input  wire [15:0]        ang_xoff,
  input  wire [15:0]        ang_t0,
  input  wire [31:0]        apod,
  input  wire [5:0]         group,

  output reg  [3:0]         ld_valid_a,
  output reg  [9:0]         ld_addr_a,
  output reg  [45:0]        ld_data_a,
  output reg                done,
  output reg  signed [17:0] lead,
  output reg  [32:0]        slope_r0,
  output reg                range_err
);

  // Each entry owns a frame of 16 cycles. The front end of entry j runs in
  // frame j, its root in frame j+1 and its rounding and load in frame j+2,
  // so the last of the 1024 entries is loaded in frame 1025.
  localparam LAST_FRAME = 11'd1025;

  reg         busy;
  reg  [10:0] frame;
  reg  [3:0]  slot;

  wire [9:0]  entry = frame[9:0];
  wire [1:0]  entry_part = entry[9:8];
  wire [2:0]  entry_lane = entry[7:5];
  wire [2:0]  entry_line = entry[4:2];
  wire [1:0]  entry_ch = entry[1:0];
  wire        front_frame = busy && !frame[10];
  wire        back_frame = busy && (frame >= 11'd2);
  wire        first_frame = busy && (frame == 11'd0);
  wire        elem_first = (entry_line == 3'd0);
  wire        line_first = (entry[9:5] == 5'd0) && (entry_ch == 2'd0);

  reg  signed [17:0] mul_a;
  reg  signed [17:0] mul_b;
  wire signed [35:0] product;

  reg  [31:0]        r0_square;
  reg  signed [25:0] x_line;
  reg  signed [26:0] offset;
  reg                offset_bad;
  reg  [27:0]        t_line_part;
  reg  signed [27:0] t_line;
  reg  signed [19:0] steer;
  reg  [35:0]        path_part;
  reg  [31:0]        path_square;

  reg  [9:0]         root_entry;
  reg                root_bad;
  reg  signed [12:0] root_steer;
  reg  signed [15:0] root_t_line;
  reg  signed [15:0] t_line_sat;
  wire [15:0]        root_value;
  wire [17:0]        root_rem;

  reg  [9:0]         back_entry;
  reg                back_bad;
  reg  signed [12:0] back_steer;
  reg  signed [15:0] back_t_line;
  reg  [15:0]        back_root;
  reg  [17:0]        back_rem;
  reg  [15:0]        out_path;
  reg  signed [16:0] out_error;
  reg                out_bad;
  reg  signed [17:0] lead_cand;
  reg  [15:0]        aperture_last;
  reg                root_inside;
  reg                back_inside;
  reg                lead_inside;

  wire signed [17:0] offset_short = offset[17:0];
  wire [27:0]        t_line_low = {{7{product[35]}}, product[35:15]} + {27'd0, product[14]} + {{12{ang_t0[15]}}, ang_t0};
  wire [27:0]        t_line_sum = t_line_part + {product[25:0], 2'b00};
  wire signed [19:0] steer_sum = product[34:15] + {19'd0, product[14]};
  wire               steer_bad = (steer > 20'sd4095) || (steer < -20'sd4095);
  wire signed [36:0] path_sum = $signed({1'b0, path_part}) + {{6{product[29]}}, product[29:0], 1'b0};
  wire               path_bad = path_sum[36] || (path_sum[35:32] != 4'd0);
  wire               round_up = back_rem > {2'b00, back_root};
  wire [16:0]        round_path = {1'b0, back_root} + {16'd0, round_up};
  wire [16:0]        round_down = back_rem[16:0] - {back_root, 1'b1};
  wire [15:0]        load_path = out_bad ? 16'hffff : out_path;
  wire [16:0]        load_error = out_bad ? 17'd0 : out_error;
  wire [12:0]        load_steer = out_bad ? 13'd0 : back_steer;
  wire [15:0]        x_elem_sat = (product[35:15] != 21'd0) ? 16'h7fff : product[15:0];
  wire               x_elem_bad = (product[35:15] != 21'd0);
  wire               x_line_bad = (x_line[25:15] != {11{x_line[25]}});
  wire [15:0]        x_line_sat = x_line_bad ? {x_line[25], {15{!x_line[25]}}} : x_line[15:0];
  wire               t_line_bad = (t_line[27:15] != {13{t_line[27]}});
  wire [16:0]        range_last = {1'b0, start_depth} + {1'b0, depth_count, 3'b000} - 17'd8;
  wire [27:0]        aperture_raw = product[35:8];
  wire [26:0]        offset_size = offset[26] ? (~offset[26:0] + 27'd1) : offset[26:0];

  start_mult u_mult (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  start_root u_root (
    .clk       (clk),
    .load      (slot == 4'd15),
    .radicand  (path_square),
    .root      (root_value),
    .remainder (root_rem)
  );

  // frame and slot counters
  always @(posedge clk) begin
    if (rst_core) begin
      busy <= 1'b0;
      frame <= 11'd0;
      slot <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy && (frame == LAST_FRAME) && (slot == 4'd2);
      if (start) begin
        busy <= 1'b1;
        frame <= 11'd0;
        slot <= 4'd0;
      end else if (busy) begin
        slot <= slot + 4'd1;
        if (slot == 4'd15) begin
          frame <= frame + 11'd1;
        end
        if ((frame == LAST_FRAME) && (slot == 4'd2)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // select the multiplier operands by slot
  always @(*) begin
    mul_a = 18'sd0;
    mul_b = 18'sd0;
    case (slot)
      4'd0: begin
        mul_a = {9'd0, group, entry_line};
        mul_b = {2'b00, line_pitch};
      end
      4'd1: begin
        mul_a = {11'd0, entry_part, entry_lane, entry_ch};
        mul_b = {2'b00, elem_pitch};
      end
      4'd2: begin
        mul_a = {2'b00, start_depth};
        mul_b = {2'b00, start_depth};
      end
      4'd3: begin
        mul_a = {2'b00, start_depth};
        mul_b = {2'b00, ap_slope};
      end
      4'd4: begin
        mul_a = {1'b0, x_line[16:0]};
        mul_b = {{2{ang_sin[15]}}, ang_sin};
      end
      4'd5: begin
        mul_a = offset_short;
        mul_b = {{2{ang_sin[15]}}, ang_sin};
      end
      4'd6: begin
        mul_a = offset_short;
        mul_b = offset_short;
      end
      4'd7: begin
        mul_a = {{9{x_line[25]}}, x_line[25:17]};
        mul_b = {{2{ang_sin[15]}}, ang_sin};
      end
      4'd9: begin
        mul_a = {{5{steer[12]}}, steer[12:0]};
        mul_b = {2'b00, start_depth};
      end
      4'd10: begin
        mul_a = {1'b0, range_last};
        mul_b = {2'b00, ap_slope};
      end
      default: begin
        mul_a = 18'sd0;
        mul_b = 18'sd0;
      end
    endcase
  end

  // front end: positions, offset, steering term and squared path
  always @(posedge clk) begin
    if (slot == 4'd3) begin
      x_line <= product[25:0] + {{10{ang_xoff[15]}}, ang_xoff};
    end
    if (slot == 4'd4) begin
      offset <= {x_line[25], x_line} - $signed({2'b00, product[24:0]});
    end
    if (first_frame && (slot == 4'd5)) begin
      r0_square <= product[31:0];
    end
    if (first_frame && (slot == 4'd6)) begin
      slope_r0 <= product[32:0];
    end
    if (first_frame && (slot == 4'd13)) begin
      aperture_last <= (aperture_raw > {12'd0, ap_max}) ? ap_max : aperture_raw[15:0];
    end
    if (slot == 4'd7) begin
      t_line_part <= t_line_low;
    end
    if (slot == 4'd8) begin
      steer <= steer_sum;
    end
    if (slot == 4'd10) begin
      t_line <= t_line_sum;
    end
    if (slot == 4'd11) begin
      t_line_sat <= t_line_bad ? {t_line[27], {15{!t_line[27]}}} : t_line[15:0];
    end
    if (slot == 4'd9) begin
      path_part <= {4'd0, r0_square} + product[35:0];
      offset_bad <= (offset[26:17] != {10{offset[17]}}) || steer_bad;
    end
    if (slot == 4'd12) begin
      path_square <= path_sum[31:0];
      offset_bad <= offset_bad || path_bad;
    end
  end

  // hand the front end over to the root stage
  always @(posedge clk) begin
    if (slot == 4'd15) begin
      root_entry <= entry;
      root_bad <= offset_bad;
      root_steer <= steer[12:0];
      root_t_line <= t_line_sat;
      root_inside <= (offset_size <= {11'd0, aperture_last});
      back_inside <= root_inside;
      back_entry <= root_entry;
      back_bad <= root_bad;
      back_steer <= root_steer;
      back_t_line <= root_t_line;
      back_root <= root_value;
      back_rem <= root_rem;
    end
  end

  // round to the nearest root
  always @(posedge clk) begin
    if (slot == 4'd0) begin
      out_path <= round_path[15:0];
      out_error <= round_up ? round_down : back_rem[16:0];
      out_bad <= back_bad || round_path[16];
    end
  end

  // load writes and range errors
  always @(posedge clk) begin
    if (rst_core) begin
      ld_valid_a <= 4'b0000;
      range_err <= 1'b0;
    end else begin
      ld_valid_a <= 4'b0000;
      range_err <= 1'b0;
      if (back_frame && (slot == 4'd1)) begin
        ld_valid_a <= 4'b0001 << back_entry[9:8];
        ld_addr_a <= {2'b00, back_entry[7:0]};
        ld_data_a <= {load_path, load_error, load_steer};
        range_err <= out_bad;
      end
      if (front_frame && elem_first && (slot == 4'd4)) begin
        ld_valid_a <= 4'b0001 << entry_part;
        ld_addr_a <= 10'h110 + {5'd0, entry_lane, entry_ch};
        ld_data_a <= {30'd0, x_elem_sat};
        range_err <= x_elem_bad;
      end
      if (front_frame && line_first && (slot == 4'd5)) begin
        ld_valid_a <= 4'b1111;
        ld_addr_a <= {7'b0100001, entry_line};
        ld_data_a <= {30'd0, x_line_sat};
        range_err <= x_line_bad;
      end
      if (front_frame && line_first && (slot == 4'd11)) begin
        ld_valid_a <= 4'b1111;
        ld_addr_a <= {7'b0100000, entry_line};
        ld_data_a <= {30'd0, t_line_bad ? {t_line[27], {15{!t_line[27]}}} : t_line[15:0]};
        range_err <= t_line_bad;
      end
      if (first_frame && (slot == 4'd10)) begin
        ld_valid_a <= 4'b1111;
        ld_addr_a <= 10'h130;
        ld_data_a <= {14'd0, apod};
      end
    end
  end

  // lead over the entries inside the widest aperture
  // A pair outside the aperture of the last output sample is never active, so its path would only push
  // the steps ahead of the window for nothing.
  always @(posedge clk) begin
    if (slot == 4'd1) begin
      lead_cand <= {{2{back_t_line[15]}}, back_t_line} + $signed({2'b00, load_path}) - $signed({2'b00, start_depth}) + 18'sd1;
      lead_inside <= back_inside;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      lead <= -18'sd131072;
    end else if (back_frame && (slot == 4'd2) && lead_inside && (lead_cand > lead)) begin
      lead <= lead_cand;
    end
  end

endmodule
