// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int CHECKED = 64;
  localparam int CYCLES = LONGEST + CHECKED + 1;

  logic shift_clock;
  logic scan_enable;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // Shift clock at 100 MHz
  initial begin
    shift_clock = 1'b0;
    forever #5 shift_clock = ~shift_clock;
  end

  // Pseudo-random bit of a chain and a shift cycle
  function automatic bit pattern(int chain, int cycle);
    int unsigned mix;
    mix = (chain + 1) * 32'h9E3779B9 ^ (cycle + 7) * 32'h85EBCA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  int right [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  int failures;

  initial begin
    scan_enable = 1'b1;
    scan_in = 'x;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      right[chain] = 0;
      wrong[chain] = 0;
      early[chain] = 0;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles at 100 MHz", CHAINS, LONGEST, CYCLES);

    // Sample at the falling edge, then apply the next bit
    // After cycle k's sample, the bit applied in cycle k - LENGTH must be at scan_out. The flops start unknown, so
    // one cycle earlier the output must still be X: a shorter chain would show a known value there.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == LENGTH[chain] - 1 && !$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + CHECKED) begin
          if (scan_out[chain] === (pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) right[chain]++;
          else wrong[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      if (cycle % 256 == 0) $display("scan_shift: cycle %0d", cycle);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || early[chain] != 0) begin
        failures++;
        $display("scan_shift: FAIL chain %0d: %0d flops, %0d of %0d bits right%s", chain, LENGTH[chain],
                 right[chain], CHECKED, early[chain] != 0 ? ", output known one cycle early" : "");
      end else begin
        $display("scan_shift: chain %0d: %0d flops, %0d of %0d bits arrived after exactly %0d shifts", chain,
                 LENGTH[chain], right[chain], CHECKED, LENGTH[chain]);
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS (%0d chains)", CHAINS);
    $finish;
  end

endmodule
