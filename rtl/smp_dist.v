// Sample, load and control distribution to the partitions
module smp_dist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_core,

  input  wire         smp_valid,
  input  wire [4:0]   smp_group,
  input  wire [63:0]  smp_data,
  input  wire         tx_valid,
  input  wire [2:0]   tx_angle,
  input  wire [5:0]   tx_group,
  input  wire         tx_last,
  input  wire         tx_sync,

  output reg          tx_valid_q,
  output reg  [2:0]   tx_angle_q,
  output reg  [5:0]   tx_group_q,
  output reg          tx_last_q,
  output reg          tx_sync_q,

  input  wire         ctl_start_a,
  input  wire         ctl_abort_a,
  input  wire         ctl_step_a,
  input  wire [15:0]  ctl_range_a,
  input  wire [15:0]  ctl_aperture_a,
  input  wire [3:0]   ld_valid_a,
  input  wire [9:0]   ld_addr_a,
  input  wire [45:0]  ld_data_a,

  output reg  [14:0]  front,

  output reg  [3:0]   part_smp_valid,
  output reg  [11:0]  part_smp_lane,
  output reg  [255:0] part_smp_data,
  output reg  [3:0]   part_ld_valid,
  output reg  [39:0]  part_ld_addr,
  output reg  [183:0] part_ld_data,
  output reg  [3:0]   part_ctl_start,
  output reg  [3:0]   part_ctl_step,
  output reg  [3:0]   part_ctl_abort,
  output reg  [63:0]  part_ctl_range,
  output reg  [63:0]  part_ctl_aperture
);

  // The write front is counted two stages behind the port and its increments
  // are delayed so that the step decision sees sample t complete exactly 15
  // cycles after its last beat is at the port. The step then needs three more
  // stages to reach the partition port (18 in all).
  localparam FRONT_DELAY = 11;

  reg         port_valid;
  reg  [4:0]  port_group;
  reg  [63:0] port_data;

  reg  [3:0]  dec_valid;
  reg  [2:0]  dec_lane;
  reg  [63:0] dec_data;

  reg  [3:0]  sta_valid;
  reg  [2:0]  sta_lane;
  reg  [63:0] sta_data;

  reg  [3:0]  sta_ld_valid;
  reg  [9:0]  sta_ld_addr;
  reg  [45:0] sta_ld_data;
  reg         sta_ctl_start;
  reg         sta_ctl_step;
  reg         sta_ctl_abort;
  reg  [15:0] sta_ctl_range;
  reg  [15:0] sta_ctl_aperture;

  reg  [4:0]  beat_count;
  reg         sample_done;
  reg  [FRONT_DELAY-1:0] done_delay;

  // port registers, closed while rst_n is low
  always @(posedge clk) begin
    port_valid <= smp_valid && rst_n;
    tx_valid_q <= tx_valid && rst_n;
    tx_sync_q <= tx_sync && rst_n;
  end

  always @(posedge clk) begin
    port_group <= smp_group;
    port_data <= smp_data;
    tx_angle_q <= tx_angle;
    tx_group_q <= tx_group;
    tx_last_q <= tx_last;
  end

  // decode the group into partition and lane
  always @(posedge clk) begin
    if (rst_core) begin
      dec_valid <= 4'b0000;
    end else begin
      dec_valid <= {4{port_valid}} & (4'b0001 << port_group[4:3]);
    end
  end

  always @(posedge clk) begin
    dec_lane <= port_group[2:0];
    dec_data <= port_data;
  end

  // spine station
  always @(posedge clk) begin
    if (rst_core) begin
      sta_valid <= 4'b0000;
      sta_ld_valid <= 4'b0000;
      sta_ctl_start <= 1'b0;
      sta_ctl_step <= 1'b0;
      sta_ctl_abort <= 1'b0;
    end else begin
      sta_valid <= dec_valid;
      sta_ld_valid <= ld_valid_a;
      sta_ctl_start <= ctl_start_a;
      sta_ctl_step <= ctl_step_a;
      sta_ctl_abort <= ctl_abort_a;
    end
  end

  always @(posedge clk) begin
    sta_lane <= dec_lane;
    sta_data <= dec_data;
    sta_ld_addr <= ld_addr_a;
    sta_ld_data <= ld_data_a;
    sta_ctl_range <= ctl_range_a;
    sta_ctl_aperture <= ctl_aperture_a;
  end

  // partition port registers, one copy per partition
  always @(posedge clk) begin
    if (rst_core) begin
      part_smp_valid <= 4'b0000;
      part_ld_valid <= 4'b0000;
      part_ctl_start <= 4'b0000;
      part_ctl_step <= 4'b0000;
      part_ctl_abort <= 4'b0000;
    end else begin
      part_smp_valid <= sta_valid;
      part_ld_valid <= sta_ld_valid;
      part_ctl_start <= {4{sta_ctl_start}};
      part_ctl_step <= {4{sta_ctl_step}};
      part_ctl_abort <= {4{sta_ctl_abort}};
    end
  end

  always @(posedge clk) begin
    part_smp_lane <= {4{sta_lane}};
    part_smp_data <= {4{sta_data}};
    part_ld_addr <= {4{sta_ld_addr}};
    part_ld_data <= {4{sta_ld_data}};
    part_ctl_range <= {4{sta_ctl_range}};
    part_ctl_aperture <= {4{sta_ctl_aperture}};
  end

  // count beats of the current transmit, 32 to a sample time
  always @(posedge clk) begin
    if (rst_core) begin
      beat_count <= 5'd0;
      sample_done <= 1'b0;
    end else if (ctl_start_a) begin
      beat_count <= {4'd0, |dec_valid};
      sample_done <= 1'b0;
    end else if (|dec_valid) begin
      beat_count <= beat_count + 5'd1;
      sample_done <= (beat_count == 5'd31);
    end else begin
      sample_done <= 1'b0;
    end
  end

  // advance the write front after the fixed delay
  always @(posedge clk) begin
    if (rst_core || ctl_start_a) begin
      done_delay <= {FRONT_DELAY{1'b0}};
      front <= 15'd0;
    end else begin
      done_delay <= {done_delay[FRONT_DELAY-2:0], sample_done};
      if (done_delay[FRONT_DELAY-1] && (front != 15'h7fff)) begin
        front <= front + 15'd1;
      end
    end
  end

endmodule
