// ------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, cycles, pattern files and the design instance
  `include "scan_bench.svh"

  localparam real PERIOD = 10.0;
  localparam real SAMPLE = 4.0;

  logic              clock     = 1'b0;
  logic              reset_n   = 1'b1;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] compare  [CYCLES];

  int misses     [CHAINS];
  int first_miss [CHAINS];
  int checks;
  int failed;

  `SCAN_DESIGN

  always #(PERIOD / 2) clock = ~clock;

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  // Inputs change while the clock is low, and the outputs are sampled
  // just ahead of the next rising edge.
  initial begin
    $readmemb(STIMULUS_FILE, stimulus);
    $readmemb(EXPECTED_FILE, expected);
    $readmemb(COMPARE_FILE, compare);

    for (int chain = 0; chain < CHAINS; chain++) begin
      misses[chain]     = 0;
      first_miss[chain] = -1;
    end
    checks = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(SAMPLE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (compare[cycle][chain] === 1'b1) begin
          checks++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (misses[chain] == 0) begin
              first_miss[chain] = cycle;
            end
            misses[chain]++;
          end
        end
      end
      #(PERIOD - SAMPLE);
    end

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d misses %0d first %0d", chain, misses[chain], first_miss[chain]);
      if (misses[chain] != 0) begin
        failed = 1;
      end
    end
    $display("checks %0d of %0d", checks, CHECKS);
    if (checks != CHECKS) begin
      failed = 1;
    end

    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift mismatch");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
