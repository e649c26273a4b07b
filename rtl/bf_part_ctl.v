// Partition control and settings
module bf_part_ctl #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                ld_valid,
  input  wire [9:0]          ld_addr,
  input  wire [45:0]         ld_data,
  input  wire                step_valid,
  input  wire [15:0]         step_range_in,
  input  wire [15:0]         step_aperture_in,
  output wire [LANES-1:0]    load_valid,
  output wire [4:0]          load_addr,
  output wire [45:0]         load_data,
  output wire [8*16-1:0]     line_offset,
  output wire [8*16-1:0]     line_position,
  output wire [15:0]         element_first,
  output wire [LANES*22-1:0] lane_step,
  output wire [16:0]         element_pitch,
  output wire [18:0]         element_pitch3,
  output wire [31:0]         apod_weights,
  output wire [LANES-1:0]    step_ready,
  input  wire [LANES-1:0]    step_take,
  output wire [LANES*16-1:0] step_range,
  output wire [LANES*16-1:0] step_aperture,
  output reg                 step_overflow
);

  // Decode the load map
  wire load_delay    = ld_valid && ld_addr[9:8] == 2'b00;
  wire load_offset   = ld_valid && ld_addr[9:3] == 7'b0100000;
  wire load_position = ld_valid && ld_addr[9:3] == 7'b0100001;
  wire load_first    = ld_valid && ld_addr == 10'h110;
  wire load_second   = ld_valid && ld_addr == 10'h111;
  wire load_apod     = ld_valid && ld_addr == 10'h130;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_load
      assign load_valid[lane] = load_delay && ld_addr[7:5] == lane;
    end
  endgenerate

  assign load_addr = ld_addr[4:0];
  assign load_data = ld_data;

  // Line settings, one clock gate per word
  genvar line;
  generate
    for (line = 0; line < 8; line = line + 1) begin : g_line
      wire       offset_clk;
      wire       position_clk;
      reg [15:0] offset;
      reg [15:0] position;

      clock_gate u_offset_gate (
        .clk       (clk),
        .enable    (load_offset && ld_addr[2:0] == line),
        .scan_en   (scan_en),
        .gated_clk (offset_clk)
      );

      clock_gate u_position_gate (
        .clk       (clk),
        .enable    (load_position && ld_addr[2:0] == line),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
      );

      always @(posedge offset_clk) begin
        offset <= ld_data[15:0];
      end

      always @(posedge position_clk) begin
        position <= ld_data[15:0];
      end

      assign line_offset[line*16 +: 16] = offset;
      assign line_position[line*16 +: 16] = position;
    end
  endgenerate

  // Element positions
  // Only channels 0 and 1 are stored. The lanes extend their step to the other channels and clamp the result
  // to 16 bits, which gives the loaded values whenever the elements are evenly spaced, clamped ones included.
  reg  [15:0] first_element;
  reg  [15:0] second_element;
  reg  [16:0] pitch;
  reg  [18:0] pitch3;
  reg  [19:0] pitch5;
  reg  [19:0] pitch7;
  wire        first_element_clk;
  wire        second_element_clk;
  wire        pitch_clk;

  clock_gate u_first_element_gate (
    .clk       (clk),
    .enable    (load_first),
    .scan_en   (scan_en),
    .gated_clk (first_element_clk)
  );

  clock_gate u_second_element_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_element_clk)
  );

  clock_gate u_pitch_gate (
    .clk       (clk),
    .enable    (load_first || load_second),
    .scan_en   (scan_en),
    .gated_clk (pitch_clk)
  );

  always @(posedge first_element_clk) begin
    first_element <= ld_data[15:0];
  end

  always @(posedge second_element_clk) begin
    second_element <= ld_data[15:0];
  end

  // Take the pitch from the word being loaded and the other one stored, so either may come first
  wire [15:0] first_next = load_first ? ld_data[15:0] : first_element;
  wire [15:0] second_next = load_second ? ld_data[15:0] : second_element;

  always @(posedge pitch_clk) begin
    pitch <= {second_next[15], second_next} - {first_next[15], first_next};
  end

  // Keep the odd multiples in registers too, so every lane step is a shift
  // They follow the pitch one cycle later, so a position takes effect two cycles after its load.
  wire [19:0] pitch_wide = {{3{pitch[16]}}, pitch};

  always @(posedge clk) begin
    pitch3 <= pitch_wide[18:0] + {pitch_wide[17:0], 1'b0};
    pitch5 <= pitch_wide + {pitch_wide[17:0], 2'b00};
    pitch7 <= {pitch_wide[16:0], 3'b000} - pitch_wide;
  end

  assign element_first = first_element;
  assign element_pitch = pitch;
  assign element_pitch3 = pitch3;

  // Step from channel 0 to channel 0 of each lane, four times the lane's multiple of the pitch
  /* verilator lint_off UNUSEDSIGNAL */
  reg [20*8-1:0] lane_multiple;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(*) begin
    lane_multiple[0*20 +: 20] = 20'd0;
    lane_multiple[1*20 +: 20] = {{3{pitch[16]}}, pitch};
    lane_multiple[2*20 +: 20] = {{2{pitch[16]}}, pitch, 1'b0};
    lane_multiple[3*20 +: 20] = {pitch3[18], pitch3};
    lane_multiple[4*20 +: 20] = {pitch[16], pitch, 2'b00};
    lane_multiple[5*20 +: 20] = pitch5;
    lane_multiple[6*20 +: 20] = {pitch3, 1'b0};
    lane_multiple[7*20 +: 20] = pitch7;
  end

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane_step
      assign lane_step[lane*22 +: 22] = {lane_multiple[lane*20 +: 20], 2'b00};
    end
  endgenerate

  // Apodization weights
  wire       apod_clk;
  reg [31:0] apod_reg;

  clock_gate u_apod_gate (
    .clk       (clk),
    .enable    (load_apod),
    .scan_en   (scan_en),
    .gated_clk (apod_clk)
  );

  always @(posedge apod_clk) begin
    apod_reg <= ld_data[31:0];
  end

  assign apod_weights = apod_reg;

  // Step queue
  reg [2:0]         write_ptr;
  reg [2:0]         free_ptr;
  reg [3*LANES-1:0] read_ptr;
  wire [4*16-1:0]   queue_range;
  wire [4*16-1:0]   queue_aperture;

  wire queue_full = write_ptr - free_ptr == 3'd4;
  wire queue_write = step_valid && !queue_full;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
      wire       entry_clk;
      reg [15:0] range;
      reg [15:0] aperture;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (queue_write && write_ptr[1:0] == entry),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        range <= step_range_in;
        aperture <= step_aperture_in;
      end

      assign queue_range[entry*16 +: 16] = range;
      assign queue_aperture[entry*16 +: 16] = aperture;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      step_overflow <= 1'b0;
    end else begin
      if (queue_write) begin
        write_ptr <= write_ptr + 3'd1;
      end
      step_overflow <= step_valid && queue_full;
    end
  end

  // Free the oldest entry once every lane has started it
  reg     all_started;
  integer index;

  always @(*) begin
    all_started = free_ptr != write_ptr;
    for (index = 0; index < LANES; index = index + 1) begin
      if (read_ptr[index*3 +: 3] == free_ptr) begin
        all_started = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_ptr <= 3'd0;
    end else if (all_started) begin
      free_ptr <= free_ptr + 3'd1;
    end
  end

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_read
      wire [2:0] lane_ptr = read_ptr[lane*3 +: 3];

      always @(posedge clk) begin
        if (!rst_n) begin
          read_ptr[lane*3 +: 3] <= 3'd0;
        end else if (step_take[lane]) begin
          read_ptr[lane*3 +: 3] <= lane_ptr + 3'd1;
        end
      end

      assign step_ready[lane] = lane_ptr != write_ptr;
      assign step_range[lane*16 +: 16] = queue_range[lane_ptr[1:0]*16 +: 16];
      assign step_aperture[lane*16 +: 16] = queue_aperture[lane_ptr[1:0]*16 +: 16];
    end
  endgenerate

`ifndef SYNTHESIS
  // Check only once a reset has acted, since the state is random before it
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(step_valid && queue_full))
        else $error("bf_part_ctl: step queue overflow");
    end
  end
`endif

endmodule
