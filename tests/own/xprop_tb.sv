// Four-state reset bench
`timescale 1ns/1ps

module xprop_tb;

  localparam int CHECKED = 400;
  localparam int CLK_SETTLE = 40;
  localparam int HCLK_SETTLE = 4;
  localparam int STEPS = 64;
  localparam int WATCHDOG = 5000;

  logic clk;
  logic hclk;

  // Clocks near the specification's periods
  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end
  initial begin
    hclk = 1'b0;
    #0.3;
    forever #1.333 hclk = ~hclk;
  end

`ifdef PARTITION
  // Controls, one line a clk cycle: rst_n scan_en smp_valid ld_valid ctl_start ctl_step ctl_abort
  localparam int CONTROLS = 7;
  localparam logic [CONTROLS-1:0] RESET_LINE = 7'b0000000;
  localparam logic [CONTROLS-1:0] IDLE_LINE = 7'b1000000;
  logic [CONTROLS-1:0] control;
  wire rst_n = control[6];
  wire release_fabric = 1'b1;
  wire ps_valid;
  wire [1:0] ps_error;
  bf_part dut (
    .clk(clk), .rst_n(rst_n), .scan_en(control[5]),
    .smp_valid(control[4]), .smp_lane(3'bx), .smp_data(64'bx),
    .ld_valid(control[3]), .ld_addr(10'bx), .ld_data(46'bx),
    .ctl_start(control[2]), .ctl_step(control[1]), .ctl_abort(control[0]),
    .ctl_range(16'bx), .ctl_aperture(16'bx),
    .ps_valid(ps_valid), .ps_line(), .ps_data(), .ps_error(ps_error),
    .scan_in(8'bx), .scan_out()
  );
  wire [2:0] core_outputs = {ps_valid, ps_error};
  wire [1:0] fabric_outputs = 2'b00;
  localparam string CORE_NAMES = "ps_valid ps_error[1:0]";
  localparam string FABRIC_NAMES = "";
`else
  // Controls, one line a clk cycle: rst_n hresetn scan_en smp_valid tx_valid tx_sync col_ready hsel htrans[1] hready
  localparam int CONTROLS = 10;
  localparam logic [CONTROLS-1:0] RESET_LINE = 10'b0000000000;
  localparam logic [CONTROLS-1:0] IDLE_LINE = 10'b1100001001;
  logic [CONTROLS-1:0] control;
  wire rst_n = control[9];
  wire release_fabric = control[8];
  wire beam_valid, col_valid, col_last, hreadyout, hresp;
  hylia_bf dut (
    .clk(clk), .rst_n(rst_n),
    .smp_valid(control[6]), .smp_group(5'bx), .smp_data(64'bx),
    .tx_valid(control[5]), .tx_angle(3'bx), .tx_group(6'bx), .tx_last(1'bx), .tx_sync(control[4]),
    .beam_valid(beam_valid), .beam_line(), .beam_data(),
    .col_valid(col_valid), .col_last(col_last), .col_data(), .col_ready(control[3]),
    .hclk(hclk), .hresetn(control[8]), .hsel(control[2]), .haddr(12'bx), .htrans({control[1], 1'bx}),
    .hwrite(1'bx), .hsize(3'bx), .hwdata(32'bx), .hready(control[0]),
    .hrdata(), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(control[7]), .scan_in(48'bx), .scan_out()
  );
  wire [2:0] core_outputs = {beam_valid, col_valid, col_last};
  wire [1:0] fabric_outputs = {hreadyout, hresp};
  localparam string CORE_NAMES = "beam_valid col_valid col_last";
  localparam string FABRIC_NAMES = "hreadyout hresp";
`endif

  logic [CONTROLS-1:0] steps [STEPS];
  int step_count;
  int clk_cycle;
  int clk_released;
  int hclk_released;
  int checked;
  int unknown_core;
  int unknown_fabric;
  bit checking;
  string stimulus;

  // Take the control lines from +stimulus=FILE, or both resets low for 16 cycles and then idle
  // The last line holds to the end.
  initial begin
    for (int line = 0; line < STEPS; line++) steps[line] = 'z;
    if ($value$plusargs("stimulus=%s", stimulus)) begin
      $readmemb(stimulus, steps);
    end else begin
      stimulus = "the built-in reset";
      for (int line = 0; line < 16; line++) steps[line] = RESET_LINE;
      steps[16] = IDLE_LINE;
    end
    step_count = 0;
    while (step_count < STEPS && steps[step_count] !== {CONTROLS{1'bz}}) step_count++;
    if (step_count == 0) $fatal(1, "xprop: no control lines in %s", stimulus);
    $display("xprop: %0d control lines from %s; data inputs stay X", step_count, stimulus);
    control = steps[0];
  end

  // Apply each line after the rising edge
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    control <= #0.1 steps[clk_cycle + 1 < step_count ? clk_cycle + 1 : step_count - 1];
  end

  // Count cycles with the resets released
  always @(posedge clk) clk_released <= rst_n === 1'b1 ? clk_released + 1 : 0;
  always @(posedge hclk) hclk_released <= release_fabric === 1'b1 ? hclk_released + 1 : 0;

  // Check the control outputs at each falling edge once reset has acted
  always @(negedge clk) begin
    if (!checking && clk_released >= CLK_SETTLE && hclk_released >= HCLK_SETTLE) begin
      checking = 1'b1;
      $display("xprop: resets released %0d clk and %0d hclk cycles ago at cycle %0d, checking %s %s", clk_released,
               hclk_released, clk_cycle, CORE_NAMES, FABRIC_NAMES);
    end
    if (checking) begin
      if ($isunknown(core_outputs)) begin
        if (unknown_core < 5) $display("xprop: cycle %0d: %s = %b", clk_cycle, CORE_NAMES, core_outputs);
        unknown_core++;
      end
      checked++;
    end
  end

  always @(negedge hclk) begin
    if (checking && $isunknown(fabric_outputs)) begin
      if (unknown_fabric < 5) $display("xprop: cycle %0d: %s = %b", clk_cycle, FABRIC_NAMES, fabric_outputs);
      unknown_fabric++;
    end
  end

  // Finish and judge
  initial begin
    clk_cycle = 0;
    clk_released = 0;
    hclk_released = 0;
    checked = 0;
    unknown_core = 0;
    unknown_fabric = 0;
    checking = 1'b0;
    wait (checked == CHECKED || clk_cycle == WATCHDOG);
    if (!checking) begin
      $display("XPROP FAIL: the resets were never released for %0d clk and %0d hclk cycles in %0d cycles",
               CLK_SETTLE, HCLK_SETTLE, WATCHDOG);
      $fatal(1, "xprop failed");
    end
    $display("xprop: %0d clk cycles checked, %0d with an unknown core output, %0d hclk samples with an unknown fabric output",
             checked, unknown_core, unknown_fabric);
    if (unknown_core != 0 || unknown_fabric != 0) begin
      $display("XPROP FAIL");
      $fatal(1, "xprop failed");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
