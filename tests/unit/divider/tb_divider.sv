// ------------------------------------------------------------------
// tb_divider.sv : channel divider against the rounding rule
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_divider;

  // a load in cycle 0 gives its quotient in cycle 15
  localparam int LATENCY = 15;

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------
  int unsigned seed          = 1;
  int unsigned random_count  = 1000000;
  int unsigned idle_percent  = 10;
  int unsigned report_limit  = 10;

  logic        clk = 1'b0;
  logic [27:0] sum = '0;
  logic [15:0] weight = '0;
  logic        load = 1'b0;
  logic [11:0] quotient;
  logic        weight_zero;

  always #1 clk = ~clk;

  mfsr_divider u_dut (
    .clk         (clk),
    .sum         (sum),
    .weight      (weight),
    .load        (load),
    .quotient    (quotient),
    .weight_zero (weight_zero)
  );

  // ---------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------
  function automatic logic [11:0] normalize(input logic [27:0] s, input logic [15:0] w);
    longint unsigned q;
    if (w == 0) return 12'd0;
    q = (2 * longint'(s) + longint'(w)) / (2 * longint'(w));
    return (q > 4095) ? 12'd4095 : 12'(q);
  endfunction

  // least sum whose rounded quotient is k, moved by offset
  function automatic logic [27:0] boundary_sum(input logic [15:0] w, input int unsigned k, input int offset);
    longint value;
    value = longint'(w) * longint'(k) - longint'(w) / 2 + longint'(offset);
    if (value < 0) return 28'd0;
    if (value > 28'hFFF_FFFF) return 28'hFFF_FFFF;
    return 28'(value);
  endfunction

  // ---------------------------------------------------------------
  // Expected results
  // ---------------------------------------------------------------
  // Every cycle's expected quotient follows the divider's own dividend
  // register, which holds its value through cycles without load.
  logic [27:0] held_sum;
  logic [15:0] held_weight;
  logic        held_valid = 1'b0;
  logic [11:0] expected_quotient [LATENCY];
  logic        expected_zero     [LATENCY];
  logic        expected_valid    [LATENCY];
  logic [43:0] expected_input    [LATENCY];
  longint unsigned checked = 0;
  longint unsigned errors  = 0;

  initial begin
    for (int stage = 0; stage < LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (expected_valid[LATENCY-1]) begin
      checked++;
      if (quotient !== expected_quotient[LATENCY-1] || weight_zero !== expected_zero[LATENCY-1]) begin
        errors++;
        if (errors <= report_limit) begin
          $display("ERROR: S %0d W %0d gave %0d zero %0d, expected %0d zero %0d",
                   expected_input[LATENCY-1][43:16], expected_input[LATENCY-1][15:0],
                   quotient, weight_zero, expected_quotient[LATENCY-1], expected_zero[LATENCY-1]);
        end
      end
    end

    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected_quotient[stage] = expected_quotient[stage-1];
      expected_zero[stage]     = expected_zero[stage-1];
      expected_valid[stage]    = expected_valid[stage-1];
      expected_input[stage]    = expected_input[stage-1];
    end

    if (load) begin
      held_sum    = sum;
      held_weight = weight;
      held_valid  = 1'b1;
    end
    expected_quotient[0] = normalize(held_sum, held_weight);
    expected_zero[0]     = held_weight == 16'd0;
    expected_valid[0]    = held_valid;
    expected_input[0]    = {held_sum, held_weight};
  end

  // ---------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------
  task automatic apply(input logic [27:0] s, input logic [15:0] w);
    @(negedge clk);
    while ($urandom_range(99) < idle_percent) begin
      load   = 1'b0;
      sum    = 28'($urandom);
      weight = 16'($urandom);
      @(negedge clk);
    end
    load   = 1'b1;
    sum    = s;
    weight = w;
  endtask

  function automatic logic [15:0] draw_weight();
    case ($urandom_range(7))
      0:       return 16'd0;
      1:       return 16'(1 + $urandom_range(7));
      2:       return 16'hFFFF - 16'($urandom_range(7));
      3:       return 16'h8000 + 16'($urandom_range(3)) - 16'd1;
      4:       return 16'(1 << $urandom_range(15));
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [27:0] draw_sum(input logic [15:0] w);
    case ($urandom_range(7))
      0:       return 28'hFFF_FFFF - 28'($urandom_range(3));
      1:       return 28'($urandom_range(3));
      2:       return boundary_sum(w, 4095 + $urandom_range(1), int'($urandom_range(2)) - 1);
      3:       return boundary_sum(w, $urandom_range(4096), int'($urandom_range(2)) - 1);
      4:       return 28'(w) * 28'(4095 - $urandom_range(2)) + 28'($urandom_range(65535));
      default: return 28'($urandom);
    endcase
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", random_count));
    void'($value$plusargs("idle=%d", idle_percent));
    void'($urandom(seed));

    // every weight at both sides of 4095 and of the clamp, at a random
    // boundary and at the ends
    for (int w = 0; w < 65536; w++) begin
      apply(boundary_sum(16'(w), 4095, -1), 16'(w));
      apply(boundary_sum(16'(w), 4095, 0), 16'(w));
      apply(boundary_sum(16'(w), 4096, -1), 16'(w));
      apply(boundary_sum(16'(w), 4096, 0), 16'(w));
      apply(boundary_sum(16'(w), 1 + $urandom_range(4093), int'($urandom_range(1)) - 1), 16'(w));
      apply(28'hFFF_FFFF, 16'(w));
      apply(28'd0, 16'(w));
      apply(28'($urandom), 16'(w));
    end

    // random operands, corners included
    for (int unsigned count = 0; count < random_count; count++) begin
      logic [15:0] w;
      w = draw_weight();
      apply(draw_sum(w), w);
    end

    @(negedge clk);
    load = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    $display("divider: %0d quotients checked, %0d wrong", checked, errors);
    if (errors != 0 || checked < 65536 * 8 + random_count) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
