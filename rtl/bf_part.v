// Beamformer partition
module bf_part #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        smp_valid,
  input  wire [2:0]  smp_lane,
  input  wire [63:0] smp_data,
  input  wire        ld_valid,
  input  wire [9:0]  ld_addr,
  input  wire [45:0] ld_data,
  input  wire        ctl_start,
  input  wire        ctl_step,
  input  wire        ctl_abort,
  input  wire [15:0] ctl_range,
  input  wire [15:0] ctl_aperture,
  output wire        ps_valid,
  output wire [2:0]  ps_line,
  output wire [25:0] ps_data,
  output wire [1:0]  ps_error,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  localparam LINES = LANES;

  generate
    if (LANES < 4 || LANES > 8) begin : g_bad_lanes
      $fatal(1, "bf_part: LANES must be 4 to 8");
    end
  endgenerate

  // Input port registers
  reg        rst_n_q;
  reg        smp_valid_q;
  reg [2:0]  smp_lane_q;
  reg [63:0] smp_data_q;
  reg        ld_valid_q;
  reg [9:0]  ld_addr_q;
  reg [45:0] ld_data_q;
  reg        ctl_start_q;
  reg        ctl_step_q;
  reg        ctl_abort_q;
  reg [15:0] ctl_range_q;
  reg [15:0] ctl_aperture_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      smp_valid_q <= 1'b0;
      ld_valid_q <= 1'b0;
      ctl_start_q <= 1'b0;
      ctl_step_q <= 1'b0;
      ctl_abort_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      ld_valid_q <= ld_valid;
      ctl_start_q <= ctl_start;
      ctl_step_q <= ctl_step;
      ctl_abort_q <= ctl_abort;
    end
  end

  always @(posedge clk) begin
    smp_lane_q <= smp_lane;
    smp_data_q <= smp_data;
    ld_addr_q <= ld_addr;
    ld_data_q <= ld_data;
    ctl_range_q <= ctl_range;
    ctl_aperture_q <= ctl_aperture;
  end

  // Control, settings and step queue
  wire [LANES-1:0]     load_valid;
  wire [4:0]           load_addr;
  wire [45:0]          load_data;
  wire [8*16-1:0]      line_offset;
  wire [8*16-1:0]      line_position;
  wire [15:0]          element_first;
  wire [LANES*22-1:0]  lane_step;
  wire [16:0]          element_pitch;
  wire [18:0]          element_pitch3;
  wire [31:0]          apod_weights;
  wire [LANES-1:0]     step_ready;
  wire [LANES-1:0]     step_take;
  wire [LANES*16-1:0]  step_range;
  wire [LANES*16-1:0]  step_aperture;
  wire                 step_overflow;

  bf_part_ctl #(
    .LANES (LANES)
  ) u_ctl (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .ld_valid         (ld_valid_q),
    .ld_addr          (ld_addr_q),
    .ld_data          (ld_data_q),
    .step_valid       (ctl_step_q),
    .step_range_in    (ctl_range_q),
    .step_aperture_in (ctl_aperture_q),
    .load_valid       (load_valid),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .line_offset      (line_offset),
    .line_position    (line_position),
    .element_first    (element_first),
    .lane_step        (lane_step),
    .element_pitch    (element_pitch),
    .element_pitch3   (element_pitch3),
    .apod_weights     (apod_weights),
    .step_ready       (step_ready),
    .step_take        (step_take),
    .step_range       (step_range),
    .step_aperture    (step_aperture),
    .step_overflow    (step_overflow)
  );

  // Lanes
  wire [LANES-1:0]    part_valid;
  wire [LANES*24-1:0] part_data;
  wire [LANES-1:0]    window_error;
  wire [LANES-1:0]    beat_overflow;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      bf_lane #(
        .LINES (LINES)
      ) u_lane (
        .clk              (clk),
        .rst_n            (rst_n_q),
        .scan_en          (scan_en),
        .acq_start        (ctl_start_q),
        .acq_abort        (ctl_abort_q),
        .beat_valid       (smp_valid_q && smp_lane_q == lane),
        .beat_data        (smp_data_q),
        .load_valid       (load_valid[lane]),
        .load_addr        (load_addr),
        .load_data        (load_data),
        .line_offset      (line_offset),
        .line_position    (line_position),
        .element_first    (element_first),
        .lane_step        (lane_step[lane*22 +: 22]),
        .element_pitch    (element_pitch),
        .element_pitch3   (element_pitch3),
        .apod_weights     (apod_weights),
        .step_ready       (step_ready[lane]),
        .step_range       (step_range[lane*16 +: 16]),
        .step_aperture    (step_aperture[lane*16 +: 16]),
        .step_take        (step_take[lane]),
        .part_valid       (part_valid[lane]),
        .part_data        (part_data[lane*24 +: 24]),
        .window_error     (window_error[lane]),
        .beat_overflow    (beat_overflow[lane])
      );
    end
  endgenerate

  // Partition adder and output port registers
  bf_part_sum #(
    .LANES (LANES)
  ) u_sum (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .start         (ctl_start_q),
    .part_valid    (part_valid),
    .part_data     (part_data),
    .window_error  (window_error),
    .beat_overflow (beat_overflow),
    .step_overflow (step_overflow),
    .ps_valid      (ps_valid),
    .ps_line       (ps_line),
    .ps_data       (ps_data),
    .ps_error      (ps_error)
  );

  // Scan chains are stitched at layout
  assign scan_out = 8'd0;

  wire unused_scan = ^scan_in;

endmodule
