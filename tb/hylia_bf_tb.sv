// Hylia-BF top-level testbench
`timescale 1ns/1ps

module hylia_bf_tb;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_ERRORS      = 12'h008;
  localparam logic [11:0] ADDR_ELEM_PITCH  = 12'h010;
  localparam logic [11:0] ADDR_LINE_PITCH  = 12'h014;
  localparam logic [11:0] ADDR_START_DEPTH = 12'h018;
  localparam logic [11:0] ADDR_CNT_BEAMS   = 12'h100;
  localparam logic [11:0] ADDR_CNT_PIXELS  = 12'h104;
  localparam logic [11:0] ADDR_CNT_BUSY    = 12'h108;
  localparam logic [11:0] ADDR_CNT_ACQ     = 12'h10C;
  localparam logic [11:0] ADDR_CNT_BEATS   = 12'h110;

  localparam logic [31:0] ID_VALUE = 32'h48424631;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_ACQUIRING  = 1;
  localparam int STATUS_PENDING    = 2;
  localparam int STATUS_CLEAR      = 4;

  localparam int ERR_DROPPED     = 0;
  localparam int ERR_SYNC_EARLY  = 1;
  localparam int ERR_SYNC_ORPHAN = 2;
  localparam int ERR_OVERFLOW    = 4;
  localparam int ERR_START_RANGE = 8;

  localparam int SAMPLE_CYCLES = 45;
  localparam int GROUPS        = 32;
  localparam int QUIET         = 8;
  localparam int CLEAR_CYCLES  = 2048;
  localparam int BAND_CYCLES   = 33 * 512;
  localparam int READY_CYCLES  = 16;

  // Preparation runs one 16-cycle root for each of the 1,024 pairs, so it lasts at least this long.
  localparam int PREP_MIN_CYCLES = 16384;

  // A descriptor is taken 2 cycles after its tx_valid, or after the last beam sum of the running acquisition, and
  // the last load word of its preparation reaches the partition ports 16,405 cycles after that.
  localparam int TAKE_DELAY = 2;
  localparam int TAKE_TO_LOADS = 16405;

  localparam int LANE_FIFO_DEPTH = 16;

  // The straddle case's three-sample burst fills the lane FIFOs of its partition to this many entries.
  localparam int BURST_LANE_PEAK = 12;

  // Clocks. The bench drives inputs and reads outputs on falling edges, because Verilator can
  // resume a waiting process after the design's rising-edge updates of the same step.
  // The half periods are constants: a delay held in a variable makes Verilator schedule for zero
  // delays, which more than halves its speed on this design. A run asked for another core
  // period fails instead of running at the wrong one.
  localparam real CLK_HALF_NS  = 0.444445;
  localparam real HCLK_HALF_NS = 1.333335;
  real  clk_period_ns = 2.0 * CLK_HALF_NS;
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  // Start the fabric clock off the core clock's edges, since the two are asynchronous.
  initial begin
    #(0.31);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  longint cycle  = 0;
  longint hcycle = 0;
  longint core_release_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // Design under test
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [4:0]  smp_group = '0;
  logic [63:0] smp_data = '0;
  logic        tx_valid = 1'b0;
  logic [2:0]  tx_angle = '0;
  logic [5:0]  tx_group = '0;
  logic        tx_last = 1'b0;
  logic        tx_sync = 1'b0;
  logic        col_ready = 1'b1;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready_hold = 1'b0;
  logic        scan_en   = 1'b0;
  logic [47:0] scan_in   = '0;

  wire         beam_valid;
  wire [2:0]   beam_line;
  wire [23:0]  beam_data;
  wire         col_valid;
  wire         col_last;
  wire [63:0]  col_data;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  wire [47:0]  scan_out;
  wire         hready = hreadyout & ~hready_hold;

  hylia_bf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_group  (smp_group),
    .smp_data   (smp_data),
    .tx_valid   (tx_valid),
    .tx_angle   (tx_angle),
    .tx_group   (tx_group),
    .tx_last    (tx_last),
    .tx_sync    (tx_sync),
    .beam_valid (beam_valid),
    .beam_line  (beam_line),
    .beam_data  (beam_data),
    .col_valid  (col_valid),
    .col_last   (col_last),
    .col_data   (col_data),
    .col_ready  (col_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // A partition on its own, driven at its ports without the spine's throttle. Its clock runs only in the run
  // that tests it, so that the other runs spend no time on it.
  bit          part_clock_on = 1'b0;
  bit          part_counting = 1'b0;
  wire         part_clk = clk & part_clock_on;
  logic        part_smp_valid = 1'b0;
  logic [2:0]  part_smp_lane = '0;
  logic [63:0] part_smp_data = '0;
  logic        part_ld_valid = 1'b0;
  logic [9:0]  part_ld_addr = '0;
  logic [45:0] part_ld_data = '0;
  logic        part_ctl_start = 1'b0;
  logic        part_ctl_step = 1'b0;
  logic [15:0] part_ctl_range = '0;
  logic [15:0] part_ctl_aperture = '0;
  wire         part_ps_valid;
  wire [2:0]   part_ps_line;
  wire [25:0]  part_ps_data;
  wire [1:0]   part_ps_error;
  wire [7:0]   part_scan_out;

  bf_part partition (
    .clk          (part_clk),
    .rst_n        (rst_n),
    .smp_valid    (part_smp_valid),
    .smp_lane     (part_smp_lane),
    .smp_data     (part_smp_data),
    .ld_valid     (part_ld_valid),
    .ld_addr      (part_ld_addr),
    .ld_data      (part_ld_data),
    .ctl_start    (part_ctl_start),
    .ctl_step     (part_ctl_step),
    .ctl_abort    (1'b0),
    .ctl_range    (part_ctl_range),
    .ctl_aperture (part_ctl_aperture),
    .ps_valid     (part_ps_valid),
    .ps_line      (part_ps_line),
    .ps_data      (part_ps_data),
    .ps_error     (part_ps_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (part_scan_out)
  );

  // Reporting
  string test_name = "workload";
  int    error_count = 0;
  int    seed = 1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0d] ERROR %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // Stop a run that hangs; the budget is set per test.
  longint watchdog_cycles = 400000;

  initial begin
    wait (cycle > 0);
    while (cycle < watchdog_cycles) begin
      @(negedge clk);
    end
    $display("[%0d] ERROR watchdog: %s did not finish in %0d cycles", cycle, test_name, watchdog_cycles);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Fabric master

  // Only one process drives the bus at a time. Taking the lock moves to a falling hclk edge.
  bit ahb_busy = 1'b0;

  task automatic ahb_lock();
    @(negedge hclk);
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 1'b0;
  endtask

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  longint ahb_accept_hcycle = 0;

  // Run one transfer from the current falling hclk edge, where the address phase is driven.
  // With reset_at > 0 the master asserts hresetn that many cycles later, holds it for
  // reset_cycles and returns at the edge that releases it, so that the caller can start an
  // access in the first cycle after the reset. Without a reset the task returns in the last
  // cycle of the data phase, and a following call overlaps its address phase with it.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input int reset_at, input int reset_cycles,
                              output logic [31:0] rdata, output int response, output int waits);
    int edges;
    bit accepted;
    bit data_phase;
    bit done;
    edges = 0;
    accepted = 1'b0;
    data_phase = 1'b0;
    done = 1'b0;
    response = RESP_ABORTED;
    rdata = '0;
    waits = 0;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;

    forever begin

      // decide what the coming rising edge does
      if (!done && !accepted) begin
        if (hready) begin
          accepted = 1'b1;
          ahb_accept_hcycle = hcycle + 1;
        end
      end else if (!done && data_phase) begin
        if (hreadyout) begin
          response = hresp ? RESP_ERROR : RESP_OKAY;
          rdata = hrdata;
          done = 1'b1;
        end else begin
          waits++;
          if (waits > 600) begin
            fail($sformatf("AHB transfer to 0x%03h stalled for %0d hclk cycles", address, waits));
            response = RESP_ERROR;
            done = 1'b1;
          end
        end
      end

      // fabric reset in mid-access
      if (reset_at > 0 && edges == reset_at) begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0;
        hresetn = 1'b0;
        repeat (reset_cycles) @(negedge hclk);
        hresetn = 1'b1;
        break;
      end
      if (done && edges >= reset_at) begin
        break;
      end

      @(negedge hclk);
      edges++;
      if (accepted && !data_phase) begin
        data_phase = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = write ? wdata : 32'h0;
      end
    end
  endtask

  task automatic ahb_write_resp(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    int response;
    int waits;
    ahb_lock();
    ahb_transfer(1'b1, address, 3'd2, data, 0, 0, unused, response, waits);
    ahb_unlock();
    error = response != RESP_OKAY;
  endtask

  task automatic ahb_read_resp(input logic [11:0] address, output logic [31:0] data, output bit error);
    int response;
    int waits;
    ahb_lock();
    ahb_transfer(1'b0, address, 3'd2, 32'h0, 0, 0, data, response, waits);
    ahb_unlock();
    error = response != RESP_OKAY;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    ahb_write_resp(address, data, error);
    if (error) begin
      fail($sformatf("write 0x%08h to 0x%03h got ERROR", data, address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_read_resp(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h got ERROR", address));
    end
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Protocol rules on the response: a two-cycle ERROR, OKAY during wait states, idle in reset
  bit hresetn_sampled = 1'b1;
  bit fabric_reset_acted = 1'b0;
  bit error_first_cycle = 1'b0;

  always @(posedge hclk) begin
    hresetn_sampled <= hresetn;
    if (!hresetn) begin
      fabric_reset_acted <= 1'b1;
    end
  end

  // Judge the fabric side only once its first reset has acted
  always @(negedge hclk) begin
    if (!fabric_reset_acted) begin
      error_first_cycle = 1'b0;
    end else if (!hresetn_sampled) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout=%b hresp=%b while hresetn is low", hreadyout, hresp));
      end
      error_first_cycle = 1'b0;
    end else begin
      if ($isunknown({hreadyout, hresp})) begin
        fail("hreadyout or hresp unknown");
      end
      if (error_first_cycle && !(hresp && hreadyout)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (hresp && hreadyout && !error_first_cycle) begin
        fail("ERROR response without its first cycle");
      end
      error_first_cycle = hresp && !hreadyout;
    end
  end

  // Register shadow
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
  } reg_field_t;

  reg_field_t rw_regs[$];
  logic [31:0] shadow [logic [11:0]];

  task automatic build_register_list();
    rw_regs.delete();
    rw_regs.push_back('{12'h010, 32'h0000FFFF});
    rw_regs.push_back('{12'h014, 32'h0000FFFF});
    rw_regs.push_back('{12'h018, 32'h0000FFFF});
    rw_regs.push_back('{12'h01C, 32'h00001FFF});
    rw_regs.push_back('{12'h020, 32'h0000FFFF});
    rw_regs.push_back('{12'h024, 32'h0000FFFF});
    rw_regs.push_back('{12'h028, 32'hFFFFFFFF});
    rw_regs.push_back('{12'h02C, 32'h0000000F});
    rw_regs.push_back('{12'h030, 32'h0000FFFF});
    rw_regs.push_back('{12'h034, 32'h0000FFFF});
    rw_regs.push_back('{12'h038, 32'h0000FFFF});
    rw_regs.push_back('{12'h03C, 32'h0000FFFF});
    rw_regs.push_back('{12'h040, 32'h0000FFFF});
    for (int angle = 0; angle < 8; angle++) begin
      rw_regs.push_back('{12'(12'h080 + 16 * angle), 32'h0000FFFF});
      rw_regs.push_back('{12'(12'h084 + 16 * angle), 32'hFFFFFFFF});
      rw_regs.push_back('{12'(12'h088 + 16 * angle), 32'h00FFFFFF});
      rw_regs.push_back('{12'(12'h08C + 16 * angle), 32'hFFFFFFFF});
    end
  endtask

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    foreach (rw_regs[index]) begin
      if (rw_regs[index].address == address) begin
        return rw_regs[index].mask;
      end
    end
    return 32'h0;
  endfunction

  // Write a table register and remember what it must read back
  task automatic table_write(input logic [11:0] address, input logic [31:0] data);
    ahb_write(address, data);
    shadow[address] = data & register_mask(address);
  endtask

  task automatic shadow_reset();
    foreach (rw_regs[index]) begin
      shadow[rw_regs[index].address] = 32'h0;
    end
  endtask

  task automatic check_tables(input string what);
    logic [31:0] data;
    int errors_before;
    errors_before = error_count;
    foreach (rw_regs[index]) begin
      ahb_read(rw_regs[index].address, data);
      if (data !== shadow[rw_regs[index].address]) begin
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what,
                       rw_regs[index].address, data, shadow[rw_regs[index].address]));
      end
    end
    if (error_count == errors_before) begin
      note($sformatf("%s: %0d table registers as expected", what, rw_regs.size()));
    end
  endtask

  // Core-side controls

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // Pulse tx_sync or tx_valid for one cycle from the next clk edge
  task automatic pulse_sync();
    @(negedge clk);
    tx_sync = 1'b1;
    @(negedge clk);
    tx_sync = 1'b0;
  endtask

  task automatic send_descriptor(input int angle, input int group, input bit last);
    @(negedge clk);
    tx_valid = 1'b1;
    tx_angle = 3'(angle);
    tx_group = 6'(group);
    tx_last = last;
    @(negedge clk);
    tx_valid = 1'b0;
    tx_angle = '0;
    tx_group = '0;
    tx_last = 1'b0;
  endtask

  // Wait until the core answers over the bridge and the image clear is done
  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    bit error;
    int tries;
    tries = 0;
    forever begin
      ahb_read_resp(ADDR_STATUS, status, error);
      if (!error && status[STATUS_CORE_READY] && !status[STATUS_CLEAR]) begin
        break;
      end
      tries++;
      if (tries > 2000) begin
        fail($sformatf("%s: core not ready (STATUS 0x%08h, error %0b)", what, status, error));
        break;
      end
    end
  endtask

  // Read ERRORS, compare and clear what was read
  task automatic check_errors(input logic [31:0] expected, input string what);
    logic [31:0] errors;
    ahb_read(ADDR_ERRORS, errors);
    if (errors !== expected) begin
      fail($sformatf("%s: ERRORS 0x%03h, expected 0x%03h", what, errors, expected));
    end else begin
      note($sformatf("%s: ERRORS 0x%03h as expected", what, errors));
    end
    if (errors != 0) begin
      ahb_write(ADDR_ERRORS, errors);
    end
  endtask

  // Power-on reset of both domains
  task automatic initial_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    clk_cycles(20);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    wait_core_ready("power-on");
    build_register_list();
    shadow_reset();
    note("both resets released, core ready");
  endtask

  // Register tests

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    int response;
    int waits;
    ahb_lock();
    ahb_transfer(write, address, size, 32'hFFFFFFFF, 0, 0, data, response, waits);
    ahb_unlock();
    if (response != RESP_ERROR) begin
      fail($sformatf("%s (%s 0x%03h, hsize %0d) did not get ERROR", what, write ? "write" : "read",
                     address, size));
    end
  endtask

  // Two transfers back to back, the second address phase inside the first data phase
  task automatic ahb_pipelined(input bit write1, input logic [11:0] address1, input logic [31:0] data1,
                               input bit write2, input logic [11:0] address2, input logic [31:0] data2,
                               output logic [31:0] rdata1, output int response1,
                               output logic [31:0] rdata2, output int response2);
    int waits;
    ahb_lock();
    hsel = 1'b1;
    haddr = address1;
    htrans = 2'b10;
    hwrite = write1;
    hsize = 3'd2;
    while (!hready) @(negedge hclk);
    @(negedge hclk);
    haddr = address2;
    hwrite = write2;
    hwdata = write1 ? data1 : 32'h0;
    waits = 0;
    while (!hready && waits < 600) begin
      @(negedge hclk);
      waits++;
    end
    response1 = hresp ? RESP_ERROR : RESP_OKAY;
    rdata1 = hrdata;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write2 ? data2 : 32'h0;
    while (!hreadyout && waits < 600) begin
      @(negedge hclk);
      waits++;
    end
    response2 = hresp ? RESP_ERROR : RESP_OKAY;
    rdata2 = hrdata;
    if (waits >= 600) begin
      fail("pipelined transfer stalled");
    end
    ahb_unlock();
  endtask

  task automatic check_counters(input string what, input logic [31:0] beams, input logic [31:0] acquisitions,
                                input logic [31:0] beats);
    ahb_expect(ADDR_CNT_BEAMS, beams, {what, ", CNT_BEAMS"});
    ahb_expect(ADDR_CNT_ACQ, acquisitions, {what, ", CNT_ACQ"});
    ahb_expect(ADDR_CNT_BEATS, beats, {what, ", CNT_BEATS"});
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] data2;
    int response;
    int response2;
    int waits;
    int errors_before;

    // reset values
    ahb_expect(ADDR_ID, ID_VALUE, "ID");
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS at rest");
    ahb_expect(ADDR_ERRORS, 32'h0, "ERRORS after reset");
    check_counters("after reset", 0, 0, 0);
    ahb_expect(ADDR_CNT_PIXELS, 32'h0, "CNT_PIXELS after reset");
    ahb_expect(ADDR_CNT_BUSY, 32'h0, "CNT_ENGINE_BUSY after reset");
    check_tables("reset values");

    // read and write every table register
    foreach (rw_regs[index]) begin
      table_write(rw_regs[index].address, 32'hFFFFFFFF);
    end
    check_tables("all ones");
    foreach (rw_regs[index]) begin
      table_write(rw_regs[index].address, 32'h0);
    end
    check_tables("all zeros");
    foreach (rw_regs[index]) begin
      table_write(rw_regs[index].address, $urandom());
    end
    check_tables("distinct patterns");

    // wrong size
    errors_before = error_count;
    expect_error(1'b0, ADDR_ID, 3'd0, "byte read");
    expect_error(1'b0, ADDR_ELEM_PITCH, 3'd1, "halfword read");
    expect_error(1'b0, ADDR_ELEM_PITCH, 3'd3, "doubleword read");
    expect_error(1'b1, ADDR_ELEM_PITCH, 3'd0, "byte write");
    expect_error(1'b1, ADDR_LINE_PITCH, 3'd1, "halfword write");
    expect_error(1'b1, 12'h084, 3'd3, "doubleword write");

    // unaligned address
    expect_error(1'b0, 12'h001, 3'd2, "unaligned read");
    expect_error(1'b0, 12'h012, 3'd2, "unaligned read");
    expect_error(1'b1, 12'h016, 3'd2, "unaligned write");
    expect_error(1'b1, 12'h08D, 3'd2, "unaligned write");

    // unmapped address
    expect_error(1'b0, 12'h00C, 3'd2, "unmapped read");
    expect_error(1'b0, 12'h044, 3'd2, "unmapped read");
    expect_error(1'b0, 12'h07C, 3'd2, "unmapped read");
    expect_error(1'b0, 12'h114, 3'd2, "unmapped read");
    expect_error(1'b0, 12'h800, 3'd2, "unmapped read");
    expect_error(1'b0, 12'hFFC, 3'd2, "unmapped read");
    expect_error(1'b1, 12'h00C, 3'd2, "unmapped write");
    expect_error(1'b1, 12'h044, 3'd2, "unmapped write");
    expect_error(1'b1, 12'h104 + 12'h010, 3'd2, "unmapped write");
    expect_error(1'b1, 12'hFFC, 3'd2, "unmapped write");

    // write to a read-only register
    expect_error(1'b1, ADDR_ID, 3'd2, "write to ID");
    expect_error(1'b1, ADDR_STATUS, 3'd2, "write to STATUS");
    expect_error(1'b1, ADDR_CNT_BEAMS, 3'd2, "write to CNT_BEAMS");
    expect_error(1'b1, ADDR_CNT_PIXELS, 3'd2, "write to CNT_PIXELS");
    expect_error(1'b1, ADDR_CNT_BUSY, 3'd2, "write to CNT_ENGINE_BUSY");
    expect_error(1'b1, ADDR_CNT_ACQ, 3'd2, "write to CNT_ACQ");
    expect_error(1'b1, ADDR_CNT_BEATS, 3'd2, "write to CNT_BEATS");
    if (error_count == errors_before) begin
      note("27 ERROR responses as expected");
    end

    // nothing changed by the refused accesses
    ahb_expect(ADDR_ID, ID_VALUE, "ID after ERROR responses");
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS after ERROR responses");
    ahb_expect(ADDR_ERRORS, 32'h0, "ERRORS after ERROR responses");
    check_counters("after ERROR responses", 0, 0, 0);
    check_tables("after ERROR responses");

    // idle, busy and unselected transfers
    errors_before = error_count;
    hsel = 1'b1;
    haddr = ADDR_ELEM_PITCH;
    hwrite = 1'b1;
    hsize = 3'd2;
    htrans = 2'b00;
    for (int step = 0; step < 4; step++) begin
      @(negedge hclk);
      if (!hreadyout || hresp) begin
        fail("idle, busy or unselected transfer answered with a wait state or ERROR");
      end
      hwdata = 32'h0000_1357;
      htrans = (step == 0) ? 2'b01 : 2'b10;
      hsel = (step == 0);
    end
    htrans = 2'b00;
    hwrite = 1'b0;
    hsel = 1'b0;
    @(negedge hclk);
    @(negedge hclk);
    check_tables("after idle, busy and unselected transfers");

    // address phase held while another slave inserts wait states
    ahb_lock();
    hready_hold = 1'b1;
    hsel = 1'b1;
    haddr = ADDR_ELEM_PITCH;
    htrans = 2'b10;
    hwrite = 1'b1;
    hwdata = 32'h0000_DEAD;
    hclk_cycles(3);
    hready_hold = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0000_2468;
    while (!hreadyout) @(negedge hclk);
    ahb_unlock();
    shadow[ADDR_ELEM_PITCH] = 32'h0000_2468;
    ahb_expect(ADDR_ELEM_PITCH, 32'h0000_2468, "write held behind hready low");

    // pipelined transfers
    ahb_pipelined(1'b1, ADDR_LINE_PITCH, 32'h0000_4321, 1'b0, ADDR_LINE_PITCH, 32'h0,
                  data, response, data2, response2);
    shadow[ADDR_LINE_PITCH] = 32'h0000_4321;
    if (response != RESP_OKAY || response2 != RESP_OKAY || data2 !== 32'h0000_4321) begin
      fail($sformatf("pipelined write then read: responses %0d %0d, read 0x%08h", response, response2, data2));
    end
    ahb_pipelined(1'b0, ADDR_ID, 32'h0, 1'b0, ADDR_LINE_PITCH, 32'h0, data, response, data2, response2);
    if (response != RESP_OKAY || response2 != RESP_OKAY || data !== ID_VALUE || data2 !== 32'h0000_4321) begin
      fail($sformatf("pipelined reads: responses %0d %0d, read 0x%08h 0x%08h", response, response2, data, data2));
    end
    ahb_pipelined(1'b1, 12'h00C, 32'h1, 1'b0, ADDR_LINE_PITCH, 32'h0, data, response, data2, response2);
    if (response != RESP_ERROR || response2 != RESP_OKAY || data2 !== 32'h0000_4321) begin
      fail($sformatf("read after ERROR: responses %0d %0d, read 0x%08h", response, response2, data2));
    end
    ahb_pipelined(1'b1, ADDR_START_DEPTH, 32'h0000_0777, 1'b1, ADDR_ID, 32'h1, data, response, data2, response2);
    shadow[ADDR_START_DEPTH] = 32'h0000_0777;
    if (response != RESP_OKAY || response2 != RESP_ERROR) begin
      fail($sformatf("write then refused write: responses %0d %0d", response, response2));
    end
    check_tables("after pipelined transfers");
    if (error_count == errors_before) begin
      note("idle, held and pipelined transfers as expected");
    end

    // sticky errors, cleared by writing ones
    pulse_sync();
    clk_cycles(20);
    ahb_expect(ADDR_ERRORS, 32'h1 << ERR_SYNC_ORPHAN, "ERRORS after a sync without descriptor");
    ahb_write(ADDR_ERRORS, 32'h0);
    ahb_expect(ADDR_ERRORS, 32'h1 << ERR_SYNC_ORPHAN, "ERRORS after writing zero");
    ahb_write(ADDR_ERRORS, ~(32'h1 << ERR_SYNC_ORPHAN));
    ahb_expect(ADDR_ERRORS, 32'h1 << ERR_SYNC_ORPHAN, "ERRORS after writing other ones");
    ahb_write(ADDR_ERRORS, 32'h1 << ERR_SYNC_ORPHAN);
    ahb_expect(ADDR_ERRORS, 32'h0, "ERRORS after writing one");
    pulse_sync();
    clk_cycles(20);
    ahb_expect(ADDR_ERRORS, 32'h1 << ERR_SYNC_ORPHAN, "ERRORS set again");
    ahb_write(ADDR_ERRORS, 32'hFFFFFFFF);

    // end state
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS at the end");
    check_counters("at the end", 0, 0, 0);
    check_tables("at the end");
    check_errors(32'h0, "end of run");
  endtask

  // Core reset alone, seen from the fabric
  bit   saw_clear;
  longint clear_done_cycle;

  task automatic wait_clear_after_reset(input longint release_cycle, input string what);
    logic [31:0] status;
    bit error;
    bit first;
    int tries;
    first = 1'b1;
    tries = 0;
    forever begin
      ahb_read_resp(ADDR_STATUS, status, error);
      if (!error) begin
        if (first && !status[STATUS_CLEAR]) begin
          fail($sformatf("%s: first answer after the core reset shows no image clear (STATUS 0x%08h)", what, status));
        end
        first = 1'b0;
        if (!status[STATUS_CLEAR]) begin
          break;
        end
      end
      tries++;
      if (tries > 3000) begin
        fail($sformatf("%s: core not ready after reset", what));
        return;
      end
    end
    if (cycle < release_cycle + CLEAR_CYCLES || cycle > release_cycle + CLEAR_CYCLES + 400) begin
      fail($sformatf("%s: image clear ended %0d cycles after the reset, expected about %0d", what,
                     cycle - release_cycle, CLEAR_CYCLES));
    end
    if (status !== 32'h1) begin
      fail($sformatf("%s: STATUS 0x%08h after the core reset", what, status));
    end
  endtask

  // Pulse rst_n; a beat and an access follow in the first cycle after it ends

  task automatic core_reset_with_access(input int length, input string what);
    logic [31:0] data;
    int response;
    int waits;
    int access_response;
    int during_response;
    during_response = RESP_ERROR;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        core_release_cycle = cycle + 1;
        smp_valid = 1'b1;
        smp_group = 5'($urandom_range(31));
        smp_data = {$urandom(), $urandom()};
        @(negedge clk);
        smp_valid = 1'b0;
      end
      begin
        wait (rst_n === 1'b0);
        if (length > 40) begin
          hclk_cycles(6);
          ahb_lock();
          ahb_transfer(1'b0, ADDR_ID, 3'd2, 32'h0, 0, 0, data, during_response, waits);
          ahb_unlock();
        end
        wait (rst_n === 1'b1);
        @(negedge hclk);
        ahb_lock();
        ahb_transfer(1'b0, ADDR_ID, 3'd2, 32'h0, 0, 0, data, access_response, waits);
        ahb_unlock();
      end
    join
    if (during_response != RESP_ERROR) begin
      fail($sformatf("%s: access during the core reset got OKAY", what));
    end
    if (access_response != RESP_ERROR) begin
      fail($sformatf("%s: access in the first cycle after the core reset got OKAY", what));
    end
    wait_clear_after_reset(core_release_cycle, what);
    shadow_reset();
  endtask

  int reset_points[] = '{0, 3, 7, 12, 18, 26, 40};

  task automatic rst_core_registers();
    logic [31:0] data;
    logic [31:0] value;
    int response;
    int waits;
    int completed;
    int refused;

    // short and long reset with tables loaded
    foreach (rw_regs[index]) begin
      table_write(rw_regs[index].address, $urandom() | 32'h1);
    end
    core_reset_with_access(1, "one-cycle core reset");
    check_tables("tables after a one-cycle core reset");
    ahb_expect(ADDR_ERRORS, 32'h0, "ERRORS after the core reset");
    foreach (rw_regs[index]) begin
      table_write(rw_regs[index].address, $urandom() | 32'h1);
    end
    core_reset_with_access(300, "long core reset");
    check_tables("tables after a long core reset");

    // one-cycle reset at points along a pending access: OKAY with the old data or ERROR
    completed = 0;
    refused = 0;
    foreach (reset_points[index]) begin
      value = 32'h0000_1000 + 32'(index);
      table_write(ADDR_ELEM_PITCH, value);
      fork
        begin
          ahb_lock();
          ahb_transfer(1'b0, ADDR_ELEM_PITCH, 3'd2, 32'h0, 0, 0, data, response, waits);
          ahb_unlock();
        end
        begin
          @(negedge hclk);
          @(negedge clk);
          clk_cycles(reset_points[index]);
          rst_n = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
          core_release_cycle = cycle + 1;
        end
      join
      if (response == RESP_OKAY && data === value) begin
        completed++;
      end else if (response == RESP_ERROR) begin
        refused++;
      end else begin
        fail($sformatf("read pending over a core reset %0d cycles in: response %0d, data 0x%08h", reset_points[index],
                       response, data));
      end
      wait_clear_after_reset(core_release_cycle, "core reset in mid-access");
      shadow_reset();
      check_tables("tables after a core reset in mid-access");
    end
    note($sformatf("core reset in mid-access: %0d completed, %0d refused", completed, refused));
  endtask

  // Fabric reset alone: stale acknowledge, QUIET and tables kept
  task automatic rst_fabric_registers(input int length);
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] new_value;
    int response;
    int second_response;
    int waits;
    longint release_hcycle;
    int completed;

    first_value = 32'hA5A5_0F01;
    second_value = 32'h5A5A_F002;
    table_write(12'h0F4, first_value);
    table_write(12'h0FC, second_value);
    completed = 0;
    for (int point = 1; point <= 16; point++) begin

      // read in flight, then a read in the first cycle after the reset
      ahb_lock();
      ahb_transfer(1'b0, 12'h0F4, 3'd2, 32'h0, point, length, data, response, waits);
      release_hcycle = hcycle;
      ahb_transfer(1'b0, 12'h0FC, 3'd2, 32'h0, 0, 0, data, second_response, waits);
      ahb_unlock();
      if (second_response != RESP_OKAY || data !== second_value) begin
        fail($sformatf("fabric reset %0d cycles into a read: next read response %0d, data 0x%08h, expected 0x%08h",
                       point, second_response, data, second_value));
      end
      if (hcycle - release_hcycle < QUIET) begin
        fail($sformatf("first access after the fabric reset ended %0d cycles after it, before QUIET",
                       hcycle - release_hcycle));
      end
      if (response == RESP_OKAY) begin
        completed++;
      end

      // write in flight: it takes effect or not, and the next read is right
      new_value = 32'hC3C3_0000 + 32'(point);
      ahb_lock();
      ahb_transfer(1'b1, 12'h0F4, 3'd2, new_value, point, length, data, response, waits);
      ahb_transfer(1'b0, 12'h0FC, 3'd2, 32'h0, 0, 0, data, second_response, waits);
      ahb_unlock();
      if (second_response != RESP_OKAY || data !== second_value) begin
        fail($sformatf("fabric reset %0d cycles into a write: next read response %0d, data 0x%08h",
                       point, second_response, data));
      end
      ahb_read(12'h0F4, data);
      if (data !== first_value && data !== new_value) begin
        fail($sformatf("write cut by a fabric reset left 0x%08h", data));
      end
      if (response == RESP_OKAY && data !== new_value) begin
        fail("write completed before a fabric reset but did not take effect");
      end
      first_value = data;
      shadow[12'h0F4] = data;
    end
    note($sformatf("fabric reset of %0d cycles at 16 points of a read (%0d completed before it)",
                   length, completed));
  endtask

  // Reference cases

  localparam int MAX_ACQS    = 16;
  localparam int MAX_REGS    = 256;
  localparam int MAX_PATTERNS = 16;
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_BEAMS   = 8192;
  localparam int MAX_COLUMN_BEATS = 16384;
  localparam int MAX_SCHEDULE = 16384;
  localparam int SCHEDULE_TOKENS = 14;
  localparam int BEAM_TOKENS = 6;
  localparam int ACQ_TOKENS  = 16;
  localparam logic [31:0] NONE = 32'hFFFFFFFF;

  localparam int ACQ_DESC     = 0;
  localparam int ACQ_ANGLE    = 1;
  localparam int ACQ_GROUP    = 2;
  localparam int ACQ_LAST     = 3;
  localparam int ACQ_SYNC     = 4;
  localparam int ACQ_SYNC_POS = 5;
  localparam int ACQ_ZERO_TIMES = 6;
  localparam int ACQ_TIMES    = 7;
  localparam int ACQ_SMP_BASE = 8;
  localparam int ACQ_BEAM_BASE = 9;
  localparam int ACQ_RESET    = 10;
  localparam int ACQ_WRITE    = 11;
  localparam int ACQ_ERRORS   = 12;
  localparam int ACQ_END      = 13;
  localparam int ACQ_SCHED_BASE = 14;
  localparam int ACQ_LEAD     = 15;

  logic [31:0] case_meta   [0:15];
  logic [31:0] case_regs   [0:3*MAX_REGS-1];
  logic [31:0] case_acqs   [0:ACQ_TOKENS*MAX_ACQS-1];
  logic [31:0] case_slots  [0:45*MAX_PATTERNS-1];
  logic [63:0] case_smp    [0:MAX_SAMPLES-1];
  logic [31:0] case_beams  [0:BEAM_TOKENS*MAX_BEAMS-1];
  logic [63:0] case_cols   [0:MAX_COLUMN_BEATS-1];
  logic [31:0] case_sched  [0:SCHEDULE_TOKENS*MAX_SCHEDULE-1];

  string  case_name;
  int     acq_count;
  int     reg_count;
  int     depth_count;
  int     beam_count;
  int     band_count;
  int     pattern_count;
  int     schedule_count;

  // Per-acquisition timing as driven; a test may move or drop events before the start
  longint acq_desc_cycle  [MAX_ACQS];
  longint acq_sync_cycle  [MAX_ACQS];
  longint acq_reset_cycle [MAX_ACQS];
  int     acq_reset_length [MAX_ACQS];
  longint acq_write_cycle [MAX_ACQS];
  longint acq_beam_shift  [MAX_ACQS];
  int     pattern_rank [MAX_PATTERNS][46];
  int     pattern_last [MAX_PATTERNS];

  // Extra tx_ events that a test adds to the case
  longint extra_desc_cycle = -1;
  int     extra_desc_angle = 0;
  int     extra_desc_group = 0;
  longint extra_sync_cycle [$];

  function automatic int acq_field(input int acq, input int field);
    return int'(case_acqs[acq * ACQ_TOKENS + field]);
  endfunction

  function automatic longint acq_time(input int acq, input int field);
    logic [31:0] value;
    value = case_acqs[acq * ACQ_TOKENS + field];
    return (value == NONE) ? -1 : longint'(value);
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_meta[index]) case_meta[index] = NONE;
    $readmemh({folder, "meta.hex"}, case_meta);
    if (case_meta[0] === NONE || $isunknown(case_meta[0]) || case_meta[0] == 0) begin
      fail($sformatf("case %s: meta.hex missing or empty", name));
      finish_run();
    end
    acq_count      = int'(case_meta[0]);
    reg_count      = int'(case_meta[1]);
    depth_count    = int'(case_meta[2]);
    beam_count     = int'(case_meta[3]);
    band_count     = int'(case_meta[4]);
    schedule_count = int'(case_meta[6]);
    pattern_count  = int'(case_meta[7]);
    if (acq_count > MAX_ACQS || reg_count > MAX_REGS || beam_count > MAX_BEAMS
        || int'(case_meta[5]) > MAX_SAMPLES || schedule_count > MAX_SCHEDULE
        || pattern_count > MAX_PATTERNS || band_count * 4096 > MAX_COLUMN_BEATS) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      finish_run();
    end

    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "acqs.hex"}, case_acqs);
    $readmemh({folder, "slots.hex"}, case_slots);
    $readmemh({folder, "smp.hex"}, case_smp);
    $readmemh({folder, "beams.hex"}, case_beams);
    $readmemh({folder, "sched.hex"}, case_sched);
    if (band_count > 0) begin
      $readmemh({folder, "cols.hex"}, case_cols);
    end

    // take the timing of every acquisition as given
    for (int acq = 0; acq < acq_count; acq++) begin
      acq_desc_cycle[acq]   = acq_time(acq, ACQ_DESC);
      acq_sync_cycle[acq]   = acq_time(acq, ACQ_SYNC);
      acq_reset_cycle[acq]  = acq_time(acq, ACQ_RESET);
      acq_reset_length[acq] = 16;
      acq_write_cycle[acq]  = acq_time(acq, ACQ_WRITE);
      acq_beam_shift[acq]   = 0;
    end

    // rank of each cycle of a beat pattern among its beats
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      int beats;
      beats = 0;
      pattern_last[pattern] = 0;
      for (int slot = 0; slot < SAMPLE_CYCLES; slot++) begin
        pattern_rank[pattern][slot] = beats;
        if (case_slots[pattern * SAMPLE_CYCLES + slot] != 32'hFF) begin
          beats++;
          pattern_last[pattern] = slot;
        end
      end
      pattern_rank[pattern][SAMPLE_CYCLES] = beats;
      if (beats != GROUPS) begin
        fail($sformatf("case %s: beat pattern %0d holds %0d beats", name, pattern, beats));
      end
    end
    note($sformatf("case %s: %0d acquisitions, DEPTH_COUNT %0d, %0d beam sums, %0d bands", name,
                   acq_count, depth_count, beam_count, band_count));
  endtask

  // Cycle window of an acquisition's beats, relative to T0
  function automatic longint stream_start(input int acq);
    return acq_sync_cycle[acq] - acq_field(acq, ACQ_SYNC_POS);
  endfunction

  function automatic longint stream_end(input int acq);
    return acq_sync_cycle[acq] + 32 * acq_field(acq, ACQ_ZERO_TIMES)
           + SAMPLE_CYCLES * (acq_field(acq, ACQ_TIMES) - acq_field(acq, ACQ_ZERO_TIMES));
  endfunction

  // Cycle in which the last beat of sample time t of an acquisition is presented
  function automatic longint last_beat_cycle(input int acq, input int t);
    int zero_times;
    zero_times = acq_field(acq, ACQ_ZERO_TIMES);
    if (t < zero_times) begin
      return acq_sync_cycle[acq] + 32 * t + 31;
    end
    return acq_sync_cycle[acq] + 32 * zero_times + SAMPLE_CYCLES * (t - zero_times)
           + pattern_last[t % pattern_count];
  endfunction

  // Beat of an acquisition's stream in a given cycle
  function automatic bit stream_beat(input int acq, input longint rel, output logic [4:0] group,
                                     output logic [63:0] data);
    longint offset;
    int position;
    int zero_times;
    int lead_beats;
    int t;
    int slot;
    logic [31:0] token;
    position = acq_field(acq, ACQ_SYNC_POS);
    zero_times = acq_field(acq, ACQ_ZERO_TIMES);
    lead_beats = pattern_rank[0][position];
    offset = rel - acq_sync_cycle[acq];
    group = '0;
    data = '0;

    // lead-in of the interrupted sample period
    if (offset < 0) begin
      slot = int'(offset + position);
      token = case_slots[slot];
      if (token == 32'hFF) begin
        return 1'b0;
      end
      group = token[4:0];
      data = case_smp[acq_field(acq, ACQ_SMP_BASE) + pattern_rank[0][slot]];
      return 1'b1;
    end

    // zero prefix at one beat a cycle
    if (offset < 32 * zero_times) begin
      group = 5'(offset % 32);
      return 1'b1;
    end

    // sample data in the pattern of each sample time
    offset = offset - 32 * zero_times;
    t = zero_times + int'(offset / SAMPLE_CYCLES);
    slot = int'(offset % SAMPLE_CYCLES);
    token = case_slots[(t % pattern_count) * SAMPLE_CYCLES + slot];
    if (token == 32'hFF) begin
      return 1'b0;
    end
    group = token[4:0];
    data = case_smp[acq_field(acq, ACQ_SMP_BASE) + lead_beats + (t - zero_times) * GROUPS + int'(token[4:0])];
    return 1'b1;
  endfunction

  // Case drivers
  longint reset_start  [$];
  int     reset_length [$];
  longint beam_skip_from = -1;
  int     beam_skip_to = 0;
  bit     case_running = 1'b0;
  longint t0_cycle = 0;
  int     stream_acq = 0;
  bit     force_beat = 1'b0;
  int     beats_sent = 0;
  longint burst_start = -1;
  int     burst_group = 0;
  longint stream_more_from = -1;
  longint stream_more_to = -1;
  int     stream_more_first = 0;
  event   core_reset_released;

  function automatic longint rel_cycle();
    return cycle - t0_cycle;
  endfunction

  always @(negedge clk) begin
    if (case_running) begin
      longint rel;
      logic [4:0] group;
      logic [63:0] data;
      bit beat;
      rel = rel_cycle();

      // Core resets, with a beat in the first cycle after each. A beam sum may still leave in
      // the first cycle after rst_n is sampled low, so the skip to the next acquisition starts
      // one cycle later.
      foreach (reset_start[index]) begin
        if (rel == reset_start[index]) begin
          rst_n = 1'b0;
          beam_skip_from = rel + 2;
          beam_skip_to = first_beam_after(rel);
        end
        if (rel == reset_start[index] + reset_length[index]) begin
          rst_n = 1'b1;
          force_beat = 1'b1;
          core_release_cycle = cycle;
          -> core_reset_released;
        end
      end

      // sample stream
      beat = 1'b0;
      while (stream_acq < acq_count && rel >= stream_end(stream_acq)) begin
        stream_acq++;
      end
      if (stream_acq < acq_count && rel >= stream_start(stream_acq)) begin
        beat = stream_beat(stream_acq, rel, group, data);
      end

      // more sample times after the case's stream, with zero data
      if (!beat && rel >= stream_more_from && rel < stream_more_to) begin
        logic [31:0] token;
        int t;
        t = stream_more_first + int'((rel - stream_more_from) / SAMPLE_CYCLES);
        token = case_slots[(t % pattern_count) * SAMPLE_CYCLES + int'((rel - stream_more_from) % SAMPLE_CYCLES)];
        if (token != 32'hFF) begin
          beat = 1'b1;
          group = token[4:0];
          data = '0;
        end
      end

      // three beats of one group in consecutive cycles
      if (!beat && burst_start >= 0 && rel >= burst_start && rel < burst_start + 3) begin
        beat = 1'b1;
        group = 5'(burst_group);
        data = {$urandom(), $urandom()};
      end
      if (!beat && force_beat) begin
        beat = 1'b1;
        group = 5'($urandom_range(31));
        data = {$urandom(), $urandom()};
      end
      force_beat = 1'b0;
      smp_valid = beat;
      smp_group = beat ? group : 5'd0;
      smp_data  = beat ? data : 64'd0;
      if (beat) begin
        beats_sent++;
      end

      // descriptors and syncs
      tx_valid = 1'b0;
      tx_angle = '0;
      tx_group = '0;
      tx_last  = 1'b0;
      tx_sync  = 1'b0;
      for (int acq = 0; acq < acq_count; acq++) begin
        if (rel == acq_desc_cycle[acq]) begin
          tx_valid = 1'b1;
          tx_angle = 3'(acq_field(acq, ACQ_ANGLE));
          tx_group = 6'(acq_field(acq, ACQ_GROUP));
          tx_last  = acq_field(acq, ACQ_LAST) != 0;
        end
        if (rel == acq_sync_cycle[acq]) begin
          tx_sync = 1'b1;
        end
      end
      if (extra_desc_cycle >= 0 && rel == extra_desc_cycle) begin
        tx_valid = 1'b1;
        tx_angle = 3'(extra_desc_angle);
        tx_group = 6'(extra_desc_group);
        tx_last  = 1'b0;
      end
      foreach (extra_sync_cycle[index]) begin
        if (rel == extra_sync_cycle[index]) begin
          tx_sync = 1'b1;
        end
      end
    end
  end

  // Apply the register writes of one phase in order
  task automatic apply_phase(input int phase);
    for (int index = 0; index < reg_count; index++) begin
      if (int'(case_regs[3 * index]) == phase) begin
        table_write(case_regs[3 * index + 1][11:0], case_regs[3 * index + 2]);
      end
    end
  endtask

  // Beam checker
  int     beam_next = 0;
  int     beam_limit = 0;
  int     beams_seen = 0;
  int     beam_errors = 0;
  bit     check_beam_cycles = 1'b1;
  longint acq_first_beam [MAX_ACQS];
  longint acq_last_beam  [MAX_ACQS];
  int     acq_beams_seen [MAX_ACQS];
  longint beam_seen_cycle [MAX_BEAMS];

  function automatic void beam_mismatch(input string message);
    beam_errors++;
    fail(message);
  endfunction

  // Step k waits for the last beat of sample need_k, so line l of sample k leaves at least 24 + 4l + 3 + 12
  // cycles after that beat enters. A lane counts the beat at most 21 cycles after it enters, so no active pair,
  // whose newest sample is need_k at most, is judged against a sample still being written.
  int     front_checks = 0;
  longint front_margin = -1;

  function automatic void check_write_front(input int acq, input int k, input int line);
    int     need;
    longint earliest;
    need = int'(case_sched[(acq_field(acq, ACQ_SCHED_BASE) + k * 32) * SCHEDULE_TOKENS + 3]);
    earliest = last_beat_cycle(acq, need) + 39 + 4 * line;
    if (rel_cycle() < earliest) begin
      beam_mismatch($sformatf("acquisition %0d sample %0d line %0d: beam_valid at %0d, before the last beat of sample %0d + %0d",
                              acq, k, line, rel_cycle(), need, 39 + 4 * line));
    end
    if (front_margin < 0 || rel_cycle() - earliest < front_margin) begin
      front_margin = rel_cycle() - earliest;
    end
    front_checks++;
  endfunction

  // The design starts in any state, so nothing is judged before the first core reset has acted.
  bit rst_n_sampled = 1'b1;
  bit rst_n_sampled_before = 1'b1;
  bit core_reset_acted = 1'b0;

  always @(posedge clk) begin
    rst_n_sampled <= rst_n;
    rst_n_sampled_before <= rst_n_sampled;
    if (!rst_n_sampled_before) begin
      core_reset_acted <= 1'b1;
    end
  end

  // col_valid and beam_valid are low from the second cycle after rst_n is sampled low
  always @(negedge clk) begin
    if (!rst_n_sampled_before && col_valid) begin
      fail("col_valid high in the second cycle of a core reset or later");
    end
    if (!rst_n_sampled_before && beam_valid) begin
      fail("beam_valid high in the second cycle of a core reset or later");
    end
    if (core_reset_acted && rst_n_sampled && $isunknown({beam_valid, col_valid})) begin
      fail("beam_valid or col_valid unknown");
    end
    if (core_reset_acted && beam_valid === 1'b1) begin
      if (beam_skip_from >= 0 && rel_cycle() >= beam_skip_from && beam_next < beam_skip_to) begin
        beam_next = beam_skip_to;
      end
      if (!case_running || beam_next >= beam_limit) begin
        beam_mismatch($sformatf("unexpected beam sum: line %0d data 0x%06h at cycle %0d", beam_line,
                                beam_data, rel_cycle()));
      end else begin
        int base;
        int acq;
        longint expected_cycle;
        base = beam_next * BEAM_TOKENS;
        acq = int'(case_beams[base]);
        expected_cycle = longint'(case_beams[base + 5]) + acq_beam_shift[acq];
        if (beam_line !== case_beams[base + 2][2:0]) begin
          beam_mismatch($sformatf("acquisition %0d sample %0d: beam_line %0d, expected %0d", acq,
                                  case_beams[base + 1], beam_line, case_beams[base + 2]));
        end
        if (case_beams[base + 4] != 0 && beam_data !== case_beams[base + 3][23:0]) begin
          beam_mismatch($sformatf("acquisition %0d sample %0d line %0d: beam_data 0x%06h, expected 0x%06h",
                                  acq, case_beams[base + 1], case_beams[base + 2], beam_data,
                                  case_beams[base + 3][23:0]));
        end
        if (check_beam_cycles && rel_cycle() != expected_cycle) begin
          beam_mismatch($sformatf("acquisition %0d sample %0d line %0d: beam_valid at cycle %0d, expected %0d",
                                  acq, case_beams[base + 1], case_beams[base + 2], rel_cycle(),
                                  expected_cycle));
        end
        check_write_front(acq, int'(case_beams[base + 1]), int'(case_beams[base + 2]));
        beam_seen_cycle[beam_next] = rel_cycle();
        if (acq_beams_seen[acq] == 0) begin
          acq_first_beam[acq] = rel_cycle();
        end
        acq_last_beam[acq] = rel_cycle();
        acq_beams_seen[acq]++;
        beam_next++;
      end
      beams_seen++;
    end
  end

  // Column checker with random back pressure
  int     column_next = 0;
  int     column_limit = 0;
  int     col_stall_percent = 0;
  int     col_steady_beats = 0;
  bit     col_hold_valid = 1'b0;
  logic [64:0] col_hold_beat = '0;
  longint band_first_beat = 0;
  int     band_stalls = 0;

  // A test may hold col_ready low from one beat until a cycle
  int     col_hold_from = -1;
  longint col_hold_until = 0;

  always @(negedge clk) begin
    if (col_hold_from >= 0 && column_next >= col_hold_from && rel_cycle() < col_hold_until) begin
      col_ready = 1'b0;
    end else if (col_stall_percent > 0 && column_next >= col_steady_beats) begin
      col_ready = $urandom_range(99) >= col_stall_percent;
    end else begin
      col_ready = 1'b1;
    end
    if (core_reset_acted && rst_n_sampled && col_hold_valid && (col_valid !== 1'b1 || {col_last, col_data} !== col_hold_beat)) begin
      fail("col_valid, col_last or col_data changed before the beat transferred");
    end
    col_hold_valid = core_reset_acted && rst_n_sampled && col_valid === 1'b1 && !col_ready;
    col_hold_beat = {col_last, col_data};
    if (col_hold_valid) begin
      band_stalls++;
    end
    if (core_reset_acted && col_valid === 1'b1 && col_ready) begin
      if (!case_running || column_next >= column_limit) begin
        fail($sformatf("unexpected column beat 0x%016h at cycle %0d", col_data, rel_cycle()));
      end else begin
        if (col_data !== case_cols[column_next]) begin
          fail($sformatf("band %0d column %0d beat %0d: col_data 0x%016h, expected 0x%016h",
                         column_next / 4096, (column_next / 128) % 32, column_next % 128, col_data,
                         case_cols[column_next]));
        end
        if (col_last !== (column_next % 128 == 127)) begin
          fail($sformatf("column %0d beat %0d: col_last %b", (column_next / 128) % 32, column_next % 128,
                         col_last));
        end
        if (column_next % 4096 == 0) begin
          band_first_beat = rel_cycle();
          band_stalls = 0;
        end

        // A band takes 33 rounds of 512 cycles when col_ready stays high
        if (column_next % 4096 == 4095) begin
          longint span;
          span = rel_cycle() - band_first_beat + 1;
          note($sformatf("band %0d: 4096 beats in %0d cycles, %0d of them stalled", column_next / 4096, span,
                         band_stalls));
          if (band_stalls == 0 && span > BAND_CYCLES) begin
            fail($sformatf("band %0d took %0d cycles from its first beat with col_ready high, more than %0d",
                           column_next / 4096, span, BAND_CYCLES));
          end
        end
        column_next++;
        if (column_next % 1024 == 0) begin
          note($sformatf("%0d column beats checked", column_next));
        end
      end
    end
  end

  // Run a case from T0 to the end of its last output
  task automatic start_case();
    apply_phase(0);
    @(negedge clk);
    beam_next = 0;
    beam_limit = beam_count;
    column_next = 0;
    column_limit = band_count * 4096;
    stream_acq = 0;
    beats_sent = 0;
    front_checks = 0;
    front_margin = -1;
    for (int acq = 0; acq < acq_count; acq++) begin
      acq_beams_seen[acq] = 0;
      acq_first_beam[acq] = -1;
      acq_last_beam[acq] = -1;
    end
    reset_start.delete();
    reset_length.delete();
    for (int acq = 0; acq < acq_count; acq++) begin
      if (acq_reset_cycle[acq] >= 0) begin
        reset_start.push_back(acq_reset_cycle[acq]);
        reset_length.push_back(acq_reset_length[acq]);
      end
    end
    t0_cycle = cycle + 1;
    watchdog_cycles = t0_cycle + longint'(case_meta[13]) + 20000;
    case_running = 1'b1;
    note($sformatf("case %s running from T0 = cycle %0d", case_name, t0_cycle));
  endtask

  // Phase writes of every acquisition at their cycles
  task automatic run_phase_writes();
    for (int acq = 0; acq < acq_count; acq++) begin
      if (acq_write_cycle[acq] >= 0) begin
        wait_until(acq_write_cycle[acq]);
        note($sformatf("writing the tables of acquisition %0d", acq));
        apply_phase(acq);
        if (acq_desc_cycle[acq] >= 0 && rel_cycle() >= acq_desc_cycle[acq]) begin
          fail($sformatf("table writes of acquisition %0d ended after its descriptor", acq));
        end
      end
    end
  endtask

  task automatic wait_until(input longint rel);
    while (rel_cycle() < rel) begin
      @(negedge clk);
    end
  endtask

  // Report each acquisition as its last beam sum leaves
  task automatic follow_acquisitions(input bit check_errors_after);
    logic [31:0] errors;
    for (int acq = 0; acq < acq_count; acq++) begin
      longint end_cycle;
      end_cycle = acq_time(acq, ACQ_END) + acq_beam_shift[acq];
      wait_until(end_cycle + 1);
      note($sformatf("acquisition %0d (angle %0d, group %0d): %0d beam sums, cycles %0d to %0d", acq,
                     acq_field(acq, ACQ_ANGLE), acq_field(acq, ACQ_GROUP), acq_beams_seen[acq],
                     acq_first_beam[acq], acq_last_beam[acq]));
      if (check_errors_after) begin
        ahb_read(ADDR_ERRORS, errors);
        if (errors !== case_acqs[acq * ACQ_TOKENS + ACQ_ERRORS]) begin
          fail($sformatf("ERRORS 0x%03h after acquisition %0d, expected 0x%03h", errors, acq,
                         case_acqs[acq * ACQ_TOKENS + ACQ_ERRORS]));
        end
      end
    end
  endtask

  // Wait for every expected beam sum and column beat, then a quiet margin
  task automatic finish_case();
    longint limit;
    limit = longint'(case_meta[13]);
    while ((beam_next < beam_limit || column_next < column_limit) && rel_cycle() < limit) begin
      @(negedge clk);
    end
    if (beam_next < beam_limit) begin
      fail($sformatf("case %s: %0d of %0d beam sums arrived by cycle %0d", case_name, beam_next, beam_limit, limit));
    end
    if (column_next < column_limit) begin
      fail($sformatf("case %s: %0d of %0d column beats arrived by cycle %0d", case_name, column_next,
                     column_limit, limit));
    end
    clk_cycles(500);
    note($sformatf("case %s: %0d beam sums and %0d column beats checked, %0d beats sent", case_name,
                   beam_next, column_next, beats_sent));
    note($sformatf("%0d beam sums checked against the write front of their step, least margin %0d cycles",
                   front_checks, front_margin));
  endtask

  // Wait until no pass is active, seen as CNT_ENGINE_BUSY standing still
  task automatic wait_engine_idle();
    logic [31:0] busy;
    logic [31:0] busy_before;
    ahb_read(ADDR_CNT_BUSY, busy);
    do begin
      busy_before = busy;
      clk_cycles(300);
      ahb_read(ADDR_CNT_BUSY, busy);
    end while (busy != busy_before && rel_cycle() < longint'(case_meta[13]));
    if (busy != busy_before) begin
      fail("pixel engine still busy at the end of the case");
    end
  endtask

  // Counters and ERRORS against the case's final values
  task automatic check_case_results(input bit check_pixels);
    wait_engine_idle();
    check_counters("end of case", case_meta[9], case_meta[11], case_meta[12]);
    if (check_pixels) begin
      ahb_expect(ADDR_CNT_PIXELS, case_meta[10], "CNT_PIXELS at the end");
    end
    check_errors(case_meta[8], "end of case");
  endtask

  // Core resets inside a case, with an access in the first hclk cycle after each
  int     reset_accesses_refused = 0;

  task automatic answer_core_resets();
    logic [31:0] data;
    int response;
    int waits;
    forever begin
      @(core_reset_released);
      @(negedge hclk);
      ahb_lock();
      ahb_transfer(1'b0, ADDR_ID, 3'd2, 32'h0, 0, 0, data, response, waits);
      ahb_unlock();
      if (response != RESP_ERROR) begin
        fail("access in the first cycle after a core reset got OKAY");
      end else begin
        reset_accesses_refused++;
      end
    end
  endtask

  // First beam record of the first acquisition described after a given cycle
  function automatic int first_beam_after(input longint rel);
    for (int acq = 0; acq < acq_count; acq++) begin
      if (acq_desc_cycle[acq] > rel) begin
        return acq_field(acq, ACQ_BEAM_BASE);
      end
    end
    return beam_count;
  endfunction

  // Plain run of a case: every beam sum and column beat and the final registers
  task automatic run_case(input string name, input int stall_percent, input bit check_pixels);
    load_case(name);
    col_stall_percent = stall_percent;
    start_case();
    fork
      answer_core_resets();
    join_none
    fork
      run_phase_writes();
      follow_acquisitions(1'b1);
    join
    finish_case();
    check_case_results(check_pixels);
  endtask

  // Reset the core between two cases of one run, so that the second starts from cleared counters
  task automatic reset_between_cases();
    case_running = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(READY_CYCLES);
    rst_n = 1'b1;
    wait_core_ready("core reset between cases");
    shadow_reset();
    note("core reset between cases, core ready");
  endtask

  // Figures of the sustained workload
  task automatic report_workload_figures();
    longint span_cycles;
    longint beams;
    logic [31:0] pixels;
    logic [31:0] busy;
    real beam_msps;
    real pixel_ppc;

    // Beam rate: beam sums of all acquisitions divided by the cycles from each acquisition's
    // first to its last beam_valid, inclusive, counted at 1.125 GHz.
    span_cycles = 0;
    beams = 0;
    for (int acq = 0; acq < acq_count; acq++) begin
      if (acq_beams_seen[acq] > 0) begin
        span_cycles += acq_last_beam[acq] - acq_first_beam[acq] + 1;
        beams += acq_beams_seen[acq];
      end
    end
    beam_msps = (span_cycles > 0) ? 1125.0 * real'(beams) / real'(span_cycles) : 0.0;

    // Pixel rate: pixel updates per cycle with a pass active
    ahb_read(ADDR_CNT_PIXELS, pixels);
    ahb_read(ADDR_CNT_BUSY, busy);
    pixel_ppc = (busy > 0) ? real'(pixels) / real'(busy) : 0.0;
    note($sformatf("%0d beam sums over %0d cycles, %0d pixel updates over %0d busy cycles", beams,
                   span_cycles, pixels, busy));
    $display("FIGURE beam_msps %.2f", beam_msps);
    $display("FIGURE pixel_ppc %.4f", pixel_ppc);
    if (beam_msps < 200.0) begin
      fail($sformatf("beam rate %.2f M/s below 200", beam_msps));
    end
    if (pixel_ppc < 0.75) begin
      fail($sformatf("pixel rate %.4f per busy cycle below 0.75", pixel_ppc));
    end
  endtask

  // Lane start and beam cycle by the step rule, from the bench's own beat times and beam outputs
  task automatic check_schedule();
    longint spine_start;
    longint lane_start [32];
    longint lane_total [32];
    longint latest [8];
    int     latest_part [8];
    int     last_partition_count [4];
    int     record;
    int     mismatches;
    int     checked;
    mismatches = 0;
    checked = 0;
    foreach (last_partition_count[p]) last_partition_count[p] = 0;
    if (beam_next < beam_count) begin
      fail("beam latencies not checked: beam sums missing");
      return;
    end
    for (int acq = 0; acq < acq_count; acq++) begin
      int beam_base;
      int sched_base;
      longint loads_done;
      beam_base = acq_field(acq, ACQ_BEAM_BASE);
      sched_base = acq_field(acq, ACQ_SCHED_BASE);
      spine_start = 0;

      // no step before preparation ends
      loads_done = acq_desc_cycle[acq];
      if (acq > 0 && beam_seen_cycle[beam_base - 1] > loads_done) begin
        loads_done = beam_seen_cycle[beam_base - 1];
      end
      loads_done += TAKE_DELAY + TAKE_TO_LOADS;
      for (int k = 0; k < depth_count; k++) begin
        foreach (latest[line]) latest[line] = -1;
        for (int lane = 0; lane < 32; lane++) begin
          longint need_cycle;
          longint start;
          int base;
          record = sched_base + k * 32 + lane;
          base = record * SCHEDULE_TOKENS;
          if (int'(case_sched[base]) != acq || int'(case_sched[base + 1]) != k || int'(case_sched[base + 2]) != lane) begin
            fail($sformatf("schedule record %0d out of order", record));
            return;
          end

          // spine decision: write front, preparation, throttle on line 7 of sample k-3, one step a cycle
          if (lane == 0) begin
            need_cycle = last_beat_cycle(acq, int'(case_sched[base + 3])) + 24;
            if (loads_done + 24 > need_cycle) begin
              need_cycle = loads_done + 24;
            end
            if (k >= 3) begin
              longint throttle;
              throttle = beam_seen_cycle[beam_base + (k - 3) * 8 + 7] + 24;
              need_cycle = (throttle > need_cycle) ? throttle : need_cycle;
            end
            if (k > 0 && spine_start + 1 > need_cycle) begin
              need_cycle = spine_start + 1;
            end
            spine_start = need_cycle;
          end
          start = spine_start;
          if (k > 0 && lane_start[lane] + lane_total[lane] > start) begin
            start = lane_start[lane] + lane_total[lane];
          end
          if (start != longint'(case_sched[base + 4]) + acq_beam_shift[acq]) begin
            mismatches++;
            if (mismatches <= 5) begin
              fail($sformatf("acquisition %0d sample %0d lane %0d: step rule gives start %0d, schedule %0d", acq,
                             k, lane, start, case_sched[base + 4]));
            end
          end
          lane_start[lane] = start;
          lane_total[lane] = longint'(case_sched[base + 5]);
          for (int line = 0; line < 8; line++) begin
            longint issue;
            issue = start + longint'(case_sched[base + 6 + line]);
            if (issue > latest[line]) begin
              latest[line] = issue;
              latest_part[line] = lane / 8;
            end
          end
        end

        // beam_valid exactly 12 cycles after the last read, never before
        for (int line = 0; line < 8; line++) begin
          longint seen;
          seen = beam_seen_cycle[beam_base + k * 8 + line];
          checked++;
          last_partition_count[latest_part[line]]++;
          if (seen < latest[line] + 12) begin
            fail($sformatf("acquisition %0d sample %0d line %0d: beam_valid at %0d, before its last read %0d + 12",
                           acq, k, line, seen, latest[line]));
          end else if (seen != latest[line] + 12) begin
            fail($sformatf("acquisition %0d sample %0d line %0d: beam_valid at %0d, expected %0d", acq, k, line,
                           seen, latest[line] + 12));
          end
        end
      end
    end
    note($sformatf("%0d beam latencies checked against the step rule; last read in partition sw %0d, nw %0d, se %0d, ne %0d",
                   checked, last_partition_count[0], last_partition_count[1], last_partition_count[2],
                   last_partition_count[3]));
  endtask

  // Last issue cycle of a line in a lane, from the schedule
  function automatic longint schedule_issue(input int acq, input int k, input int lane, input int line);
    int base;
    base = (acq_field(acq, ACQ_SCHED_BASE) + k * 32 + lane) * SCHEDULE_TOKENS;
    return longint'(case_sched[base + 4]) + longint'(case_sched[base + 6 + line]) + acq_beam_shift[acq];
  endfunction

  // Lane FIFO fill from the schedule, whose lane starts check_schedule has checked against the beam outputs
  // A partial waits in its lane FIFO until the slowest lane of its partition brings the same line.
  task automatic report_lane_fifo_peaks(input int expected);
    int     items;
    longint arrival [];
    longint fire [];
    int     peak [32];
    int     deepest;
    items = acq_count * depth_count * 8;
    arrival = new[items];
    fire = new[items];
    deepest = 0;
    for (int lane = 0; lane < 32; lane++) begin
      int first_lane;
      int fired;
      first_lane = lane - lane % 8;

      // arrival of each partial of the lane and the cycle its partition adds the line
      for (int acq = 0; acq < acq_count; acq++) begin
        for (int k = 0; k < depth_count; k++) begin
          for (int line = 0; line < 8; line++) begin
            int item;
            item = (acq * depth_count + k) * 8 + line;
            fire[item] = 0;
            for (int other = first_lane; other < first_lane + 8; other++) begin
              longint issue;
              issue = schedule_issue(acq, k, other, line);
              if (other == lane) begin
                arrival[item] = issue;
              end
              if (issue > fire[item]) begin
                fire[item] = issue;
              end
            end
          end
        end
      end

      // entries held as each partial arrives, itself included
      fired = 0;
      peak[lane] = 0;
      for (int item = 0; item < items; item++) begin
        while (fired <= item && fire[fired] <= arrival[item]) begin
          fired++;
        end
        if (item + 1 - fired > peak[lane]) begin
          peak[lane] = item + 1 - fired;
        end
      end
      if (peak[lane] > deepest) begin
        deepest = peak[lane];
      end
    end

    for (int part = 0; part < 4; part++) begin
      string text;
      text = "";
      for (int lane = 0; lane < 8; lane++) begin
        text = {text, $sformatf(" %0d", peak[8 * part + lane])};
      end
      note($sformatf("lane FIFO peaks of partition %0d:%s", part, text));
    end
    note($sformatf("deepest lane FIFO fill %0d of %0d entries", deepest, LANE_FIFO_DEPTH));
    if (deepest > LANE_FIFO_DEPTH) begin
      fail($sformatf("lane FIFO fill %0d exceeds its %0d entries", deepest, LANE_FIFO_DEPTH));
    end else if (deepest != expected) begin
      fail($sformatf("lane FIFO fill %0d, expected %0d", deepest, expected));
    end
  endtask

  // Descriptor and sync rules
  task automatic test_descriptor();
    logic [31:0] status;
    logic [31:0] pixels_after_abort;
    logic [31:0] busy_after_abort;
    longint early_sync;
    longint shift;
    longint abort_cycle;
    longint orphan_cycle;
    int beams_at_abort;
    int aborted_acq;

    load_case("descriptor");
    if (acq_count != 2) begin
      fail("descriptor test needs two acquisitions");
      return;
    end

    // Move the sync of acquisition 0 into its preparation, 500 cycles before the shortest
    // preparation can end. Its first step needs samples that arrive more than 1,000 cycles after
    // the sync, so its beam sums only move along with the sync.
    early_sync = acq_desc_cycle[0] + PREP_MIN_CYCLES - 500;
    shift = early_sync - acq_sync_cycle[0];
    acq_sync_cycle[0] = early_sync;
    acq_beam_shift[0] = shift;

    // a second descriptor while acquisition 1's is pending is dropped
    extra_desc_cycle = acq_desc_cycle[1] + 500;
    extra_desc_angle = 5;
    extra_desc_group = 9;

    // a sync in the middle of acquisition 1's beam sums aborts it
    aborted_acq = 1;
    abort_cycle = (longint'(case_beams[acq_field(aborted_acq, ACQ_BEAM_BASE) * BEAM_TOKENS + 5])
                   + acq_time(aborted_acq, ACQ_END)) / 2;
    extra_sync_cycle.push_back(abort_cycle);

    // a sync with nothing pending once the aborted acquisition has drained
    orphan_cycle = abort_cycle + 3000;
    extra_sync_cycle.push_back(orphan_cycle);

    start_case();
    fork
      answer_core_resets();
    join_none

    // pending while acquisition 0 runs, taken when it ends
    wait_until(acq_desc_cycle[1] + 200);
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_PENDING] || !status[STATUS_ACQUIRING]) begin
      fail($sformatf("STATUS 0x%02h with a descriptor pending during an acquisition", status));
    end
    wait_until(extra_desc_cycle + 100);
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_PENDING]) begin
      fail($sformatf("STATUS 0x%02h after a dropped descriptor", status));
    end
    ahb_expect(ADDR_ERRORS, 32'h1 << ERR_DROPPED, "ERRORS after a descriptor while one is pending");
    wait_until(acq_time(0, ACQ_END) + shift + 200);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_PENDING] || !status[STATUS_ACQUIRING]) begin
      fail($sformatf("STATUS 0x%02h after the acquisition ended, expected the descriptor taken", status));
    end
    note("descriptor held during the acquisition and taken at its end; the second one dropped");

    // sync during preparation: time zero, exact beam sums and no error
    note($sformatf("acquisition 0 with its sync in preparation, %0d cycles early: %0d beam sums", -shift,
                   acq_beams_seen[0]));
    if (acq_beams_seen[0] != 8 * depth_count) begin
      fail($sformatf("acquisition 0 gave %0d of %0d beam sums", acq_beams_seen[0], 8 * depth_count));
    end
    check_errors(32'h1 << ERR_DROPPED, "after the sync during preparation");

    // sync during the acquisition: steps stop, samples in flight complete
    wait_until(abort_cycle);
    beams_at_abort = acq_beams_seen[aborted_acq];
    clk_cycles(600);
    note($sformatf("sync in acquisition %0d at cycle %0d: %0d beam sums before, %0d after", aborted_acq,
                   abort_cycle, beams_at_abort, acq_beams_seen[aborted_acq] - beams_at_abort));
    if (acq_beams_seen[aborted_acq] % 8 != 0) begin
      fail($sformatf("aborted acquisition left a partial output sample (%0d beam sums)", acq_beams_seen[aborted_acq]));
    end
    if (acq_beams_seen[aborted_acq] - beams_at_abort > 24) begin
      fail($sformatf("%0d beam sums after the abort, more than the samples in flight",
                     acq_beams_seen[aborted_acq] - beams_at_abort));
    end
    if (acq_beams_seen[aborted_acq] >= 8 * depth_count) begin
      fail("the sync in mid-acquisition did not end it");
    end

    // nothing more may leave the aborted acquisition
    beam_next = beam_limit;
    check_errors(32'h1 << ERR_SYNC_EARLY, "after the sync in mid-acquisition");
    ahb_expect(ADDR_CNT_ACQ, 32'(aborted_acq), "CNT_ACQ after the aborted acquisition");
    ahb_read(ADDR_CNT_PIXELS, pixels_after_abort);
    ahb_read(ADDR_CNT_BUSY, busy_after_abort);

    // no pass from the aborted acquisition
    wait_until(orphan_cycle - 100);
    ahb_expect(ADDR_CNT_PIXELS, pixels_after_abort, "CNT_PIXELS after the aborted acquisition");
    ahb_expect(ADDR_CNT_BUSY, busy_after_abort, "CNT_ENGINE_BUSY after the aborted acquisition");
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_ACQUIRING] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS 0x%02h after the aborted acquisition drained", status));
    end

    // sync with nothing pending is ignored
    wait_until(orphan_cycle + 100);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_ACQUIRING] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS 0x%02h after a sync with nothing pending", status));
    end
    clk_cycles(500);
    note($sformatf("%0d beam sums checked", beams_seen));
    ahb_expect(ADDR_CNT_BEAMS, 32'(beams_seen), "CNT_BEAMS against the beam sums seen");
    ahb_expect(ADDR_CNT_ACQ, case_meta[11] - 1, "CNT_ACQ without the aborted acquisition");
    ahb_expect(ADDR_CNT_BEATS, 32'h0, "CNT_BEATS");
    check_errors(32'h1 << ERR_SYNC_ORPHAN, "end of run");
  endtask

  // A closing acquisition whose first steps come late, samples for 1,334 sample times from its sync, a sync
  // 60,000 cycles after the first, and a descriptor 20,000 cycles later, which must be taken and give exact
  // beam sums. The model gives the first acquisition's beam sums and its window error, from the stream that the
  // bench continues with zeros.
  localparam int DRAIN_TIMES = 1334;
  localparam int DRAIN_SYNC = 60000;

  task automatic test_drain();
    logic [31:0] status;
    logic [31:0] acq0_errors;
    longint second_sync;
    longint acq0_end;

    reset_between_cases();
    load_case("drain");
    if (acq_count != 2) begin
      fail("drain test needs two acquisitions");
      return;
    end
    stream_more_from = stream_end(0);
    stream_more_first = acq_field(0, ACQ_TIMES);
    stream_more_to = acq_sync_cycle[0] + SAMPLE_CYCLES * DRAIN_TIMES;
    second_sync = acq_sync_cycle[0] + DRAIN_SYNC;
    extra_desc_cycle = -1;
    extra_sync_cycle.delete();
    extra_sync_cycle.push_back(second_sync);
    if (acq_field(0, ACQ_ZERO_TIMES) != 0 || stream_start(1) < stream_more_to || acq_desc_cycle[1] < second_sync + 20000) begin
      fail("drain case: the second acquisition does not follow the stream and the sync");
      return;
    end
    col_stall_percent = 10;
    start_case();
    fork
      answer_core_resets();
    join_none

    // the first acquisition completes and counts, with no overflow
    acq0_end = acq_time(0, ACQ_END);
    acq0_errors = case_acqs[ACQ_ERRORS];
    wait_until(acq0_end + 200);
    note($sformatf("acquisition 0: %0d beam sums, cycles %0d to %0d", acq_beams_seen[0], acq_first_beam[0],
                   acq_last_beam[0]));
    if (acq_beams_seen[0] != 8 * depth_count) begin
      fail($sformatf("acquisition 0 gave %0d of %0d beam sums", acq_beams_seen[0], 8 * depth_count));
    end
    ahb_expect(ADDR_CNT_ACQ, 32'h1, "CNT_ACQ after acquisition 0");
    ahb_expect(ADDR_ERRORS, acq0_errors, "ERRORS after acquisition 0");

    // the sync after the samples finds the block idle
    wait_until(second_sync - 100);
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_ACQUIRING] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS 0x%02h before the second sync, expected idle", status));
    end
    wait_until(second_sync + 100);
    ahb_expect(ADDR_ERRORS, acq0_errors | (32'h1 << ERR_SYNC_ORPHAN), "ERRORS after the sync that follows the samples");
    ahb_write(ADDR_ERRORS, 32'h1 << ERR_SYNC_ORPHAN);

    // the next descriptor is taken and its beam sums are exact
    wait_until(acq_desc_cycle[1] + 200);
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_ACQUIRING] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS 0x%02h after the second descriptor, expected it taken", status));
    end
    wait_until(acq_time(1, ACQ_END) + 1);
    note($sformatf("acquisition 1: %0d beam sums, cycles %0d to %0d", acq_beams_seen[1], acq_first_beam[1],
                   acq_last_beam[1]));
    finish_case();
    check_case_results(1'b1);
  endtask

  // Core reset runs
  task automatic test_rst_core();
    logic [31:0] status;
    longint first_beam;
    longint middle;
    longint cut_cycle;
    int cut_beat;

    rst_core_registers();
    load_case("rst_core");

    // move the case's reset into the middle of acquisition 0's beam sums and make it one cycle
    first_beam = longint'(case_beams[acq_field(0, ACQ_BEAM_BASE) * BEAM_TOKENS + 5]);
    middle = (first_beam + acq_time(0, ACQ_END)) / 2;
    for (int acq = 0; acq < acq_count; acq++) begin
      if (acq_reset_cycle[acq] >= 0) begin
        acq_reset_cycle[acq] = middle;
        acq_reset_length[acq] = 1;
      end
    end
    col_stall_percent = 20;
    start_case();
    fork
      answer_core_resets();
    join_none
    fork
      run_phase_writes();
      begin
        wait_until(middle + 1);
        note($sformatf("one-cycle rst_n in mid-acquisition at cycle %0d", middle));
      end
    join
    follow_acquisitions(1'b0);

    // long reset in the middle of the band output
    cut_beat = 4 * 128 + 37;
    while (column_next < cut_beat && rel_cycle() < longint'(case_meta[13])) begin
      @(negedge clk);
    end
    if (beam_next < beam_limit) begin
      fail($sformatf("%0d of %0d beam sums arrived after the reset in mid-acquisition", beam_next, beam_limit));
    end
    if (column_next < cut_beat) begin
      fail($sformatf("band output reached beat %0d of %0d by the end of the case", column_next, cut_beat));
    end
    wait_engine_idle();
    ahb_expect(ADDR_CNT_BEAMS, case_meta[9], "CNT_BEAMS before the reset in mid-column");
    ahb_expect(ADDR_CNT_PIXELS, case_meta[10], "CNT_PIXELS before the reset in mid-column");
    ahb_expect(ADDR_CNT_ACQ, case_meta[11], "CNT_ACQ before the reset in mid-column");
    note($sformatf("rst_n low for 200 cycles at column beat %0d", column_next));
    cut_cycle = rel_cycle() + 2;
    reset_start.push_back(cut_cycle);
    reset_length.push_back(200);
    wait_until(cut_cycle + 1);
    column_limit = column_next;
    wait_until(cut_cycle + 200 + CLEAR_CYCLES + 1000);
    if (column_next != column_limit) begin
      fail("column beats after the reset in mid-column");
    end
    ahb_read(ADDR_STATUS, status);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS 0x%02h after the reset in mid-column, expected 0x01", status));
    end
    check_counters("after the reset in mid-column", 0, 0, 0);
    check_errors(32'h0, "after the reset in mid-column");

    // Send a descriptor right after a short reset. It is held until the partitions leave reset,
    // 4 cycles after core_ready, so a sync in the cycle after core_ready rises is an orphan.
    cut_cycle = rel_cycle() + 2;
    reset_start.push_back(cut_cycle);
    reset_length.push_back(READY_CYCLES);
    extra_desc_cycle = cut_cycle + READY_CYCLES + 2;
    extra_desc_angle = 0;
    extra_desc_group = 0;
    extra_sync_cycle.push_back(cut_cycle + 2 * READY_CYCLES + 1);
    note($sformatf("descriptor 2 cycles after rst_n rises at cycle %0d, sync 1 cycle after core_ready",
                   cut_cycle + READY_CYCLES));
    wait_until(cut_cycle + 2 * READY_CYCLES + 300);
    check_errors(32'h1 << ERR_SYNC_ORPHAN, "sync before the held descriptor was taken");
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_ACQUIRING] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS 0x%02h, expected the held descriptor taken", status));
    end
    if (reset_accesses_refused != 3) begin
      fail($sformatf("%0d of 3 accesses after a core reset answered ERROR", reset_accesses_refused));
    end
  endtask

  // Error bits that the case leaves out, after its checked part
  task automatic check_overflow_and_range();
    logic [31:0] status;

    // Overflow each lane's two-beat buffer in turn with three beats in consecutive cycles, and
    // read ERRORS after each, since every lane sets the same bit.
    note("three beats in consecutive cycles to each lane in turn");
    for (int group = 0; group < GROUPS; group++) begin
      burst_group = group;
      burst_start = rel_cycle() + 2;
      wait_until(burst_start + 20);
      check_errors(32'h1 << ERR_OVERFLOW, $sformatf("after three beats of group %0d", group));
    end
    burst_start = -1;

    // Steer row 7 at 30 degrees with the lines 12,000 q from element 0, so the steering term
    // of the first entries exceeds 4,095 q.
    table_write(12'h0F0, 32'h0000_4000);
    table_write(12'h0F4, 32'd12000);
    table_write(12'h0F8, 32'h0);
    table_write(12'h0FC, 32'h0000_4000);
    extra_desc_cycle = rel_cycle() + 10;
    extra_desc_angle = 7;
    extra_desc_group = 0;
    wait_until(extra_desc_cycle + 1000);
    check_errors(32'h1 << ERR_START_RANGE, "in the preparation of a steering term out of range");
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_ACQUIRING]) begin
      fail($sformatf("STATUS 0x%02h, expected the preparation running", status));
    end
  endtask

  // Fabric resets while the latency case runs
  task automatic test_rst_fabric();
    load_case("latency");
    start_case();
    fork
      answer_core_resets();
    join_none
    fork
      begin
        run_phase_writes();
        follow_acquisitions(1'b1);
      end
      begin
        wait_until(longint'(case_beams[5]) - 9000);
        rst_fabric_registers(1);
        rst_fabric_registers(25);
        check_tables("tables after fabric resets");
      end
    join
    finish_case();
    check_case_results(1'b1);
  endtask

  // Aborted acquisitions of a case: index, cycle of the aborting sync and steps issued before it
  localparam int ABORT_TOKENS = 3;
  localparam int ERR_PASS_OVERRUN = 7;
  localparam int STATUS_BAND_OUT = 3;
  logic [31:0] case_aborts [0:ABORT_TOKENS*MAX_ACQS-1];
  int     abort_count = 0;

  task automatic load_aborts();
    foreach (case_aborts[index]) case_aborts[index] = NONE;
    $readmemh({"tests/cases/", case_name, "/aborts.hex"}, case_aborts);
    abort_count = 0;
    while (abort_count < MAX_ACQS && case_aborts[ABORT_TOKENS * abort_count] !== NONE) begin
      extra_sync_cycle.push_back(longint'(case_aborts[ABORT_TOKENS * abort_count + 1]));
      abort_count++;
    end
    note($sformatf("case %s: %0d acquisitions aborted by a sync", case_name, abort_count));
  endtask

  // Expected cycle of a beam sum of the case
  function automatic longint beam_cycle(input int acq, input int k, input int line);
    return longint'(case_beams[(acq_field(acq, ACQ_BEAM_BASE) + 8 * k + line) * BEAM_TOKENS + 5]);
  endfunction

  // Pass queue and band slots with the band output stalled
  // Band Z's first beat is held until band C's first descriptor has been taken. The closing passes of
  // bands A and B both wait meanwhile, and band C copies its grid while band A's pass still waits.
  localparam int RELEASE_AFTER_DESC = 500;

  task automatic pass_queue_case();
    logic [31:0] errors;
    logic [31:0] status;

    load_case("pass_queue");
    if (acq_count != 5 || band_count != 4) begin
      fail("pass_queue test needs five acquisitions and four bands");
      return;
    end
    col_hold_from = 0;
    col_hold_until = acq_desc_cycle[3] + RELEASE_AFTER_DESC;
    start_case();
    fork
      run_phase_writes();
      follow_acquisitions(1'b1);
      begin

        // both closing passes wait behind band Z's stalled output
        wait_until(acq_time(2, ACQ_END) + 200);
        ahb_read(ADDR_STATUS, status);
        ahb_read(ADDR_ERRORS, errors);
        if (!status[STATUS_BAND_OUT]) begin
          fail($sformatf("STATUS 0x%02h while band Z's output is held, expected it active", status));
        end
        if (errors[ERR_PASS_OVERRUN]) begin
          fail($sformatf("pass request of band B dropped while no pass runs (ERRORS 0x%03h)", errors));
        end else begin
          note("passes of bands A and B both held behind the stalled band output");
        end
        wait_until(col_hold_until);
        note($sformatf("col_ready released at cycle %0d, band C's descriptor taken at %0d", rel_cycle(),
                       acq_desc_cycle[3]));
      end
    join
    finish_case();
    check_case_results(1'b1);
  endtask

  // A band whose tx_last acquisition is aborted stays open
  // The aborted acquisition writes parity 1 at most depths, and the next pass of the band looks up
  // line 15 across its seam in those words.
  task automatic band_abort_case();
    int steps;

    load_case("band_abort");
    load_aborts();
    if (acq_count != 4 || abort_count != 1 || band_count != 2) begin
      fail("band_abort test needs four acquisitions, one aborted, and two bands");
      return;
    end
    steps = int'(case_aborts[2]);
    col_stall_percent = 10;
    start_case();
    fork
      run_phase_writes();
      follow_acquisitions(1'b0);
      begin

        // exactly the issued steps are formed
        wait_until(acq_time(1, ACQ_END) + 300);
        note($sformatf("acquisition 1 aborted with %0d of %0d output samples formed", acq_beams_seen[1] / 8,
                       depth_count));
        if (acq_beams_seen[1] != 8 * steps) begin
          fail($sformatf("aborted acquisition gave %0d beam sums, expected %0d", acq_beams_seen[1], 8 * steps));
        end
        check_errors(32'h1 << ERR_SYNC_EARLY, "after the tx_last acquisition aborted");

        // the seam lookups of group 2 read words that the aborted acquisition wrote
        wait_until(acq_time(2, ACQ_END) + 20);
        wait_engine_idle();
        check_errors(32'h1 << ERR_PASS_OVERRUN, "after the pass of group 2 across its seam");
      end
    join
    finish_case();
    wait_engine_idle();
    check_counters("end of case", case_meta[9], case_meta[11], case_meta[12]);
    ahb_expect(ADDR_CNT_PIXELS, case_meta[10], "CNT_PIXELS at the end");
    check_errors(32'h0, "end of case");
  endtask

  // A waiting pass overrun by a newer acquisition of its own parity
  // Band Z's last beat is held until acquisition 2 has written three depths of parity 0, where the
  // pass of acquisition 1 waits to read its own words. Band 2 stays held and is not checked.
  task automatic overrun_case();
    logic [31:0] busy;
    logic [31:0] busy_later;
    longint release_cycle;

    load_case("overrun");
    if (acq_count != 3 || band_count != 2) begin
      fail("overrun test needs three acquisitions and two bands");
      return;
    end
    release_cycle = beam_cycle(2, 11, 7) + 30;
    col_hold_from = 4095;
    col_hold_until = release_cycle;
    start_case();
    column_limit = 4096;
    fork
      run_phase_writes();
      follow_acquisitions(1'b0);
      begin

        // the pass of acquisition 1 waits while acquisition 2 writes
        wait_until(release_cycle - 400);
        ahb_read(ADDR_CNT_BUSY, busy);
        clk_cycles(100);
        ahb_read(ADDR_CNT_BUSY, busy_later);
        if (busy_later != busy) begin
          fail("a pass ran while band Z's last beat was held");
        end
        check_errors(32'h0, "while the pass of acquisition 1 waits");
        wait_until(release_cycle);
        col_hold_from = 4096;
        col_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
        note($sformatf("last beat of band Z released at cycle %0d, after depth 2 of acquisition 2", rel_cycle()));

        // both passes run, the first one beside acquisition 2's writes
        wait_until(acq_time(2, ACQ_END) + 20);
        wait_engine_idle();
        check_errors(32'h1 << ERR_PASS_OVERRUN, "after acquisition 1's pass ran beside acquisition 2's writes");
      end
    join
    finish_case();
    check_counters("end of case", case_meta[9], case_meta[11], 32'd4096);
    ahb_expect(ADDR_CNT_PIXELS, case_meta[10], "CNT_PIXELS at the end");
    check_errors(32'h0, "end of case");
  endtask

  // All three band slots in use
  // Band Z's first beat is held until band D's first descriptor has been taken. The closing passes of
  // bands A and B wait, band C's acquisition completes beside them, and D's descriptor, pending since
  // C's sync, is taken in the next cycle. D must take the slot of C's completed acquisition, and C's
  // pass request is dropped. C writes the parity of B's held pass, so B's pass reads C's words.
  localparam int SLOT_RELEASE = 500;

  task automatic slot_full_case();
    logic [31:0] status;

    load_case("slot_full");
    if (acq_count != 5 || band_count != 4) begin
      fail("slot_full test needs five acquisitions and four bands");
      return;
    end
    col_hold_from = 0;
    col_hold_until = acq_time(3, ACQ_END) + SLOT_RELEASE;
    start_case();
    fork
      run_phase_writes();
      follow_acquisitions(1'b0);
      begin

        // both closing passes wait behind band Z's stalled output
        wait_until(acq_time(2, ACQ_END) + 200);
        ahb_read(ADDR_STATUS, status);
        if (!status[STATUS_BAND_OUT]) begin
          fail($sformatf("STATUS 0x%02h while band Z's output is held, expected it active", status));
        end
        check_errors(32'h0, "with the passes of bands A and B held");

        // band D opens as C completes and takes C's slot
        wait_until(acq_time(3, ACQ_END) + 300);
        check_errors(32'h1 << ERR_PASS_OVERRUN, "after band D's first descriptor took the slot of band C");
        wait_until(col_hold_until);
        note($sformatf("col_ready released at cycle %0d, band C's acquisition ended at %0d", rel_cycle(),
                       acq_time(3, ACQ_END)));

        // B's pass has read the words of C's acquisition
        wait_until(acq_time(4, ACQ_END) + 20);
        check_errors(32'h1 << ERR_PASS_OVERRUN, "after band B's pass, overrun by band C's acquisition");
      end
    join
    finish_case();
    wait_engine_idle();
    check_counters("end of case", case_meta[9], case_meta[11], case_meta[12]);
    ahb_expect(ADDR_CNT_PIXELS, case_meta[10], "CNT_PIXELS at the end");
    check_errors(32'h0, "end of case");
  endtask

  // Core reset between two cases of one run
  task automatic restart_core(input string what);
    case_running = 1'b0;

    // hold a band that a case left unsent until the reset has ended it
    col_hold_from = 0;
    col_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    col_stall_percent = 0;
    extra_sync_cycle.delete();
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(20);
    rst_n = 1'b1;
    wait_core_ready(what);
    col_hold_from = -1;
    shadow_reset();
    note($sformatf("core reset before %s", what));
  endtask

  // Pass queue, band slots and the overrun check, one case after another
  // +case=NAME runs one of them alone.
  task automatic test_passes();
    string only;
    int errors_before;
    only = "";
    void'($value$plusargs("case=%s", only));
    fork
      answer_core_resets();
    join_none
    if (only == "" || only == "pass_queue") begin
      errors_before = error_count;
      pass_queue_case();
      note($sformatf("case pass_queue: %0d errors", error_count - errors_before));
    end
    if (only == "" || only == "band_abort") begin
      restart_core("band_abort");
      errors_before = error_count;
      band_abort_case();
      note($sformatf("case band_abort: %0d errors", error_count - errors_before));
    end
    if (only == "" || only == "overrun") begin
      restart_core("overrun");
      errors_before = error_count;
      overrun_case();
      note($sformatf("case overrun: %0d errors", error_count - errors_before));
    end
    if (only == "" || only == "slot_full") begin
      restart_core("slot_full");
      errors_before = error_count;
      slot_full_case();
      note($sformatf("case slot_full: %0d errors", error_count - errors_before));
    end
  endtask

  // Partition recovery after a dropped partial sum
  // Every pair keeps one delay from step to step: with s = -3,000 - tau and R = 3,000 + tau - r, the path
  // shrinks by 8 q a step while the range grows by 8 q. Lane 0 has every pair straddle (64 cycles a sample) and
  // the other lanes none (32 cycles), and each line reads its own samples.
  localparam int PART_SAMPLES = 48;
  localparam int PART_TL = -3000;
  localparam int PART_WEIGHT = 3;

  int     part_partials = 0;
  int     part_overflows = 0;
  int     part_window_errors = 0;
  int     part_checked = 0;
  int     part_mismatches = 0;
  bit     part_check = 1'b0;
  int     part_expect_line = 0;
  logic signed [25:0] part_expected [8];
  logic signed [15:0] part_sample [8][4][PART_SAMPLES];

  function automatic int part_tau(input int lane, input int line, input int channel);
    return 16 * (8 + 4 * line + ((lane == 0) ? 3 : channel % 3)) + (lane + 3 * line + 5 * channel) % 16;
  endfunction

  always @(negedge clk) begin
    if (part_counting && part_ps_valid === 1'b1) begin
      part_partials++;
      if (part_check) begin
        part_checked++;
        if (part_ps_line !== 3'(part_expect_line) || part_ps_data !== part_expected[part_expect_line]) begin
          part_mismatches++;
          if (part_mismatches <= 8) begin
            fail($sformatf("stand-alone partition: partial sum %0d has line %0d data %0d, expected line %0d data %0d",
                           part_checked, part_ps_line, $signed(part_ps_data), part_expect_line,
                           part_expected[part_expect_line]));
          end
        end
        part_expect_line = (part_expect_line + 1) % 8;
      end
    end
    if (part_counting && part_ps_error[1] === 1'b1) begin
      part_overflows++;
    end
    if (part_counting && part_ps_error[0] === 1'b1) begin
      part_window_errors++;
    end
  end

  task automatic part_load(input int address, input logic [45:0] data);
    part_ld_valid = 1'b1;
    part_ld_addr = 10'(address);
    part_ld_data = data;
    @(negedge clk);
    part_ld_valid = 1'b0;
  endtask

  // Load every delay entry for range 0, then time zero and the samples of every lane at one beat a cycle
  task automatic part_prepare();
    for (int lane = 0; lane < 8; lane++) begin
      for (int line = 0; line < 8; line++) begin
        for (int channel = 0; channel < 4; channel++) begin
          int tau;
          logic [15:0] root;
          logic [12:0] steer;
          tau = part_tau(lane, line, channel);
          root = 16'(-PART_TL + tau);
          steer = 13'(PART_TL - tau);
          part_load(32 * lane + 4 * line + channel, {root, 17'd0, steer});
        end
      end
    end
    @(negedge clk);
    part_ctl_start = 1'b1;
    @(negedge clk);
    part_ctl_start = 1'b0;
    for (int sample = 0; sample < PART_SAMPLES; sample++) begin
      for (int lane = 0; lane < 8; lane++) begin
        part_smp_valid = 1'b1;
        part_smp_lane = 3'(lane);
        part_smp_data = {part_sample[lane][3][sample], part_sample[lane][2][sample], part_sample[lane][1][sample],
                         part_sample[lane][0][sample]};
        @(negedge clk);
      end
    end
    part_smp_valid = 1'b0;
    clk_cycles(20);
  endtask

  // Send steps, the first burst of them in consecutive cycles and the rest spacing cycles apart, with r_k = 8k
  // and an aperture that takes in every pair
  task automatic part_steps(input int count, input int spacing, input int burst);
    for (int k = 0; k < count; k++) begin
      part_ctl_step = 1'b1;
      part_ctl_range = 16'(8 * k);
      part_ctl_aperture = 16'd1000;
      @(negedge clk);
      part_ctl_step = 1'b0;
      clk_cycles(((k < burst - 1) ? 1 : spacing) - 1);
    end
    clk_cycles(800);
  endtask

  task automatic test_part_recovery();
    int overflows;
    int window_errors;

    // channel data, settings and the expected partial sum of each line
    for (int lane = 0; lane < 8; lane++) begin
      for (int channel = 0; channel < 4; channel++) begin
        for (int sample = 0; sample < PART_SAMPLES; sample++) begin
          part_sample[lane][channel][sample] = 16'($urandom_range(8000) - 4000);
        end
      end
    end
    for (int line = 0; line < 8; line++) begin
      longint sum;
      sum = 0;
      for (int lane = 0; lane < 8; lane++) begin
        for (int channel = 0; channel < 4; channel++) begin
          int tau;
          int x0;
          int x1;
          int y;
          tau = part_tau(lane, line, channel);
          x0 = part_sample[lane][channel][tau / 16];
          x1 = part_sample[lane][channel][tau / 16 + 1];
          y = x0 + (((x1 - x0) * (tau % 16)) >>> 4);
          sum += y * PART_WEIGHT;
        end
      end
      part_expected[line] = 26'(sum >>> 1);
    end
    @(negedge clk);
    for (int line = 0; line < 8; line++) begin
      part_load(10'h100 + line, 46'(16'(PART_TL)));
      part_load(10'h108 + line, 46'd16);
    end
    part_load(10'h110, 46'd0);
    part_load(10'h111, 46'd1);
    part_load(10'h130, 46'(PART_WEIGHT));

    // Count the partition's outputs only from here, long after its reset has acted
    part_counting = 1'b1;

    // Four steps at once and one every 64 cycles keep the step queue full, so the fast lanes run up to four
    // samples ahead of lane 0 and overflow their FIFOs.
    part_prepare();
    part_steps(12, 64, 4);
    note($sformatf("stand-alone partition, steps ahead of lane 0: %0d of 96 partial sums, %0d overflow pulses",
                   part_partials, part_overflows));
    if (part_overflows == 0 || part_partials >= 96) begin
      fail("stand-alone partition: no partial sum was dropped");
    end
    overflows = part_overflows;
    window_errors = part_window_errors;

    // a complete acquisition with steps that lane 0 keeps up with
    part_prepare();
    part_check = 1'b1;
    part_expect_line = 0;
    part_steps(16, 80, 1);
    part_check = 1'b0;
    note($sformatf("stand-alone partition after a new time zero: %0d partial sums checked, %0d wrong", part_checked,
                   part_mismatches));
    if (part_checked != 128) begin
      fail($sformatf("stand-alone partition: %0d of 128 partial sums after the new time zero", part_checked));
    end
    if (part_overflows != overflows || part_window_errors != window_errors) begin
      fail($sformatf("stand-alone partition: %0d overflow and %0d window error pulses after the new time zero",
                     part_overflows - overflows, part_window_errors - window_errors));
    end
  endtask

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    part_clock_on = test_name == "straddle";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    note($sformatf("start, clk period %.5f ns", clk_period_ns));
    if (clk_period_ns < 1.998 * CLK_HALF_NS || clk_period_ns > 2.002 * CLK_HALF_NS) begin
      fail($sformatf("the bench runs clk at %.5f ns only", 2.0 * CLK_HALF_NS));
      finish_run();
    end
    initial_reset();
    case (test_name)
      "workload": begin
        run_case("workload", 30, 1'b1);
        report_workload_figures();
      end
      "latency": begin
        run_case("latency", 0, 1'b1);
        check_schedule();
      end
      "extremes": begin
        run_case("extremes", 10, 1'b1);
        reset_between_cases();
        run_case("deepest", 10, 1'b1);
      end
      "straddle": begin
        run_case("straddle", 10, 1'b1);
        check_schedule();
        report_lane_fifo_peaks(BURST_LANE_PEAK);
        reset_between_cases();
        run_case("sweep", 10, 1'b1);
        check_schedule();
        report_lane_fifo_peaks(LANE_FIFO_DEPTH);
        test_part_recovery();
        check_overflow_and_range();
      end
      "syncpos":    run_case("syncpos", 10, 1'b1);
      "compound":   run_case("compound", 20, 1'b1);
      "band": begin
        col_steady_beats = 4096;
        run_case("band", 20, 1'b1);
        col_steady_beats = 0;
        restart_core("pass_queue");
        test_passes();
      end
      "clamped": begin
        run_case("clamped", 10, 1'b1);
        reset_between_cases();
        run_case("root_limit", 10, 1'b1);
      end
      "passes":     test_passes();
      "descriptor": begin
        test_descriptor();
        test_drain();
      end
      "ahb":        test_ahb();
      "rst_core":   test_rst_core();
      "rst_fabric": test_rst_fabric();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    case_running = 1'b0;
    finish_run();
  end

endmodule
