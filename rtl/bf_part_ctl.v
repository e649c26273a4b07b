// Partition control and settings
module bf_part_ctl #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                rst_n,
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
  output wire [LANES*64-1:0] channel_position,
  output reg  [31:0]         apod_weights,
  output wire [LANES-1:0]    step_ready,
  input  wire [LANES-1:0]    step_take,
  output wire [LANES*16-1:0] step_range,
  output wire [LANES*16-1:0] step_aperture,
  output wire [LANES*16-1:0] step_quarter3,
  output reg                 step_overflow
);

  localparam CHANNELS = 4 * LANES;

  // Decode the load map
  wire load_delay    = ld_valid && ld_addr[9:8] == 2'b00;
  wire load_offset   = ld_valid && ld_addr[9:3] == 7'b0100000;
  wire load_position = ld_valid && ld_addr[9:3] == 7'b0100001;
  wire load_channel  = ld_valid && ld_addr >= 10'h110 && ld_addr <= 10'h12F;
  wire load_apod     = ld_valid && ld_addr == 10'h130;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_load
      assign load_valid[lane] = load_delay && ld_addr[7:5] == lane;
    end
  endgenerate

  assign load_addr = ld_addr[4:0];
  assign load_data = ld_data;

  // Line and channel settings
  reg [15:0] offset_reg   [0:7];
  reg [15:0] position_reg [0:7];
  reg [15:0] channel_reg  [0:CHANNELS-1];

  integer line;
  integer channel;

  always @(posedge clk) begin
    for (line = 0; line < 8; line = line + 1) begin
      if (load_offset && ld_addr[2:0] == line[2:0]) begin
        offset_reg[line] <= ld_data[15:0];
      end
      if (load_position && ld_addr[2:0] == line[2:0]) begin
        position_reg[line] <= ld_data[15:0];
      end
    end
  end

  // Channel c sits at 0x110 + c, so the low bits carry c + 16
  wire [4:0] load_channel_index = ld_addr[4:0] ^ 5'h10;

  always @(posedge clk) begin
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
      if (load_channel && load_channel_index == channel[4:0]) begin
        channel_reg[channel] <= ld_data[15:0];
      end
    end
  end

  always @(posedge clk) begin
    if (load_apod) begin
      apod_weights <= ld_data[31:0];
    end
  end

  genvar item;
  generate
    for (item = 0; item < 8; item = item + 1) begin : g_line
      assign line_offset[item*16 +: 16] = offset_reg[item];
      assign line_position[item*16 +: 16] = position_reg[item];
    end
    for (item = 0; item < CHANNELS; item = item + 1) begin : g_channel
      assign channel_position[item*16 +: 16] = channel_reg[item];
    end
  endgenerate

  // Step queue
  reg [15:0] queue_range    [0:3];
  reg [15:0] queue_aperture [0:3];
  reg [15:0] queue_quarter3 [0:3];
  reg [2:0]  write_ptr;
  reg [2:0]  free_ptr;
  reg [3*LANES-1:0] read_ptr;

  wire queue_full = write_ptr - free_ptr == 3'd4;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [17:0] aperture_triple = {2'b00, step_aperture_in} + {1'b0, step_aperture_in, 1'b0};
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (step_valid && !queue_full) begin
      queue_range[write_ptr[1:0]] <= step_range_in;
      queue_aperture[write_ptr[1:0]] <= step_aperture_in;
      queue_quarter3[write_ptr[1:0]] <= aperture_triple[17:2];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      step_overflow <= 1'b0;
    end else begin
      if (step_valid && !queue_full) begin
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
      assign step_range[lane*16 +: 16] = queue_range[lane_ptr[1:0]];
      assign step_aperture[lane*16 +: 16] = queue_aperture[lane_ptr[1:0]];
      assign step_quarter3[lane*16 +: 16] = queue_quarter3[lane_ptr[1:0]];
    end
  endgenerate

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(step_valid && queue_full))
        else $error("bf_part_ctl: step queue overflow");
    end
  end
`endif

endmodule
