// Geometry and angle tables, status and counters
module geom_tables (
  input  wire         clk,
  input  wire         rst_core,
  input  wire         scan_en,

  input  wire         tab_write,
  input  wire [9:0]   tab_addr,
  input  wire [31:0]  tab_wdata,
  output reg  [31:0]  tab_rdata,

  input  wire         core_ready,
  input  wire         status_acquiring,
  input  wire         status_pending,
  input  wire         status_band_out,
  input  wire         status_clear,

  input  wire         err_drop,
  input  wire         err_early,
  input  wire         err_orphan,
  input  wire         err_window,
  input  wire         err_lane_fifo,
  input  wire         err_align_ovf,
  input  wire         err_misalign,
  input  wire         err_overrun,
  input  wire         err_range,

  input  wire         cnt_beam_inc,
  input  wire         cnt_pixel_inc,
  input  wire         cnt_busy_inc,
  input  wire         cnt_acq_inc,
  input  wire         cnt_beat_inc,

  output wire [15:0]  elem_pitch,
  output wire [15:0]  line_pitch,
  output wire [15:0]  start_depth,
  output wire [12:0]  depth_count,
  output wire [15:0]  ap_slope,
  output wire [15:0]  ap_max,
  output wire [31:0]  apod,
  output wire [3:0]   env_shift,
  output wire [15:0]  grid_x0,
  output wire [15:0]  grid_z0,
  output wire [15:0]  grid_dx,
  output wire [15:0]  grid_dz,
  output wire [15:0]  line_recip,
  output wire [127:0] ang_sin,
  output wire [127:0] ang_xoff,
  output wire [127:0] ang_t0,
  output wire [191:0] ang_tanp,
  output wire [127:0] ang_sec,
  output wire [127:0] ang_weight
);

  localparam [31:0] ID_VALUE = 32'h48424631;

  reg  [8:0]  errors;
  reg  [31:0] cnt_beams;
  reg  [31:0] cnt_pixels;
  reg  [31:0] cnt_busy;
  reg  [31:0] cnt_acq;
  reg  [31:0] cnt_beats;

  wire [8:0]  err_set = {err_range, err_overrun, err_misalign, err_align_ovf, err_lane_fifo,
                         err_window, err_orphan, err_early, err_drop};

  wire [31:0] table_wdata = rst_core ? 32'd0 : tab_wdata;

  genvar a;

  // global registers
  table_reg #(.WIDTH(16)) u_elem_pitch (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h004)), .wdata (table_wdata[15:0]), .value (elem_pitch)
  );

  table_reg #(.WIDTH(16)) u_line_pitch (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h005)), .wdata (table_wdata[15:0]), .value (line_pitch)
  );

  table_reg #(.WIDTH(16)) u_start_depth (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h006)), .wdata (table_wdata[15:0]), .value (start_depth)
  );

  table_reg #(.WIDTH(13)) u_depth_count (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h007)), .wdata (table_wdata[12:0]), .value (depth_count)
  );

  table_reg #(.WIDTH(16)) u_ap_slope (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h008)), .wdata (table_wdata[15:0]), .value (ap_slope)
  );

  table_reg #(.WIDTH(16)) u_ap_max (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h009)), .wdata (table_wdata[15:0]), .value (ap_max)
  );

  table_reg #(.WIDTH(32)) u_apod (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h00a)), .wdata (table_wdata), .value (apod)
  );

  table_reg #(.WIDTH(4)) u_env_shift (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h00b)), .wdata (table_wdata[3:0]), .value (env_shift)
  );

  table_reg #(.WIDTH(16)) u_grid_x0 (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h00c)), .wdata (table_wdata[15:0]), .value (grid_x0)
  );

  table_reg #(.WIDTH(16)) u_grid_z0 (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h00d)), .wdata (table_wdata[15:0]), .value (grid_z0)
  );

  table_reg #(.WIDTH(16)) u_grid_dx (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h00e)), .wdata (table_wdata[15:0]), .value (grid_dx)
  );

  table_reg #(.WIDTH(16)) u_grid_dz (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h00f)), .wdata (table_wdata[15:0]), .value (grid_dz)
  );

  table_reg #(.WIDTH(16)) u_line_recip (
    .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
    .write (tab_write && (tab_addr == 10'h010)), .wdata (table_wdata[15:0]), .value (line_recip)
  );

  // angle rows
  generate
    for (a = 0; a < 8; a = a + 1) begin : g_angle
      table_reg #(.WIDTH(16)) u_sin (
        .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
        .write (tab_write && (tab_addr == (10'h020 + 4 * a))),
        .wdata (table_wdata[15:0]), .value (ang_sin[16*a +: 16])
      );

      table_reg #(.WIDTH(32)) u_offset (
        .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
        .write (tab_write && (tab_addr == (10'h021 + 4 * a))),
        .wdata (table_wdata), .value ({ang_t0[16*a +: 16], ang_xoff[16*a +: 16]})
      );

      table_reg #(.WIDTH(24)) u_tanp (
        .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
        .write (tab_write && (tab_addr == (10'h022 + 4 * a))),
        .wdata (table_wdata[23:0]), .value (ang_tanp[24*a +: 24])
      );

      table_reg #(.WIDTH(32)) u_sec (
        .clk (clk), .scan_en (scan_en), .rst_core (rst_core),
        .write (tab_write && (tab_addr == (10'h023 + 4 * a))),
        .wdata (table_wdata), .value ({ang_weight[16*a +: 16], ang_sec[16*a +: 16]})
      );
    end
  endgenerate

  // sticky errors, cleared by writing ones
  always @(posedge clk) begin
    if (rst_core) begin
      errors <= 9'd0;
    end else if (tab_write && (tab_addr == 10'h002)) begin
      errors <= (errors & ~tab_wdata[8:0]) | err_set;
    end else begin
      errors <= errors | err_set;
    end
  end

  // event counters
  always @(posedge clk) begin
    if (rst_core) begin
      cnt_beams <= 32'd0;
      cnt_pixels <= 32'd0;
      cnt_busy <= 32'd0;
      cnt_acq <= 32'd0;
      cnt_beats <= 32'd0;
    end else begin
      cnt_beams <= cnt_beams + {31'd0, cnt_beam_inc};
      cnt_pixels <= cnt_pixels + {31'd0, cnt_pixel_inc};
      cnt_busy <= cnt_busy + {31'd0, cnt_busy_inc};
      cnt_acq <= cnt_acq + {31'd0, cnt_acq_inc};
      cnt_beats <= cnt_beats + {31'd0, cnt_beat_inc};
    end
  end

  // read multiplexer
  always @(*) begin
    tab_rdata = 32'd0;
    if ((tab_addr >= 10'h020) && (tab_addr <= 10'h03f)) begin
      case (tab_addr[1:0])
        2'd0: tab_rdata = {16'd0, ang_sin[16*tab_addr[4:2] +: 16]};
        2'd1: tab_rdata = {ang_t0[16*tab_addr[4:2] +: 16], ang_xoff[16*tab_addr[4:2] +: 16]};
        2'd2: tab_rdata = {8'd0, ang_tanp[24*tab_addr[4:2] +: 24]};
        default: tab_rdata = {ang_weight[16*tab_addr[4:2] +: 16], ang_sec[16*tab_addr[4:2] +: 16]};
      endcase
    end else begin
      case (tab_addr)
        10'h000: tab_rdata = ID_VALUE;
        10'h001: tab_rdata = {27'd0, status_clear, status_band_out, status_pending,
                              status_acquiring, core_ready};
        10'h002: tab_rdata = {23'd0, errors};
        10'h004: tab_rdata = {16'd0, elem_pitch};
        10'h005: tab_rdata = {16'd0, line_pitch};
        10'h006: tab_rdata = {16'd0, start_depth};
        10'h007: tab_rdata = {19'd0, depth_count};
        10'h008: tab_rdata = {16'd0, ap_slope};
        10'h009: tab_rdata = {16'd0, ap_max};
        10'h00a: tab_rdata = apod;
        10'h00b: tab_rdata = {28'd0, env_shift};
        10'h00c: tab_rdata = {16'd0, grid_x0};
        10'h00d: tab_rdata = {16'd0, grid_z0};
        10'h00e: tab_rdata = {16'd0, grid_dx};
        10'h00f: tab_rdata = {16'd0, grid_dz};
        10'h010: tab_rdata = {16'd0, line_recip};
        10'h040: tab_rdata = cnt_beams;
        10'h041: tab_rdata = cnt_pixels;
        10'h042: tab_rdata = cnt_busy;
        10'h043: tab_rdata = cnt_acq;
        10'h044: tab_rdata = cnt_beats;
        default: tab_rdata = 32'd0;
      endcase
    end
  end

endmodule
