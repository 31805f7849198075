// ------------------------------------------------------------------
// mfsr_divider.sv : rounded channel divider, one step per stage
// ------------------------------------------------------------------

module mfsr_divider #(
  parameter int STAGES = 14
) (
  input  logic        clk,
  input  logic [27:0] sum,
  input  logic [15:0] weight,
  input  logic        load,
  output logic [11:0] quotient,
  output logic        weight_zero
);

  // ---------------------------------------------------------------
  // Dividend
  // ---------------------------------------------------------------
  // floor((2S + W) / 2W) equals floor((S + floor(W / 2)) / W), which
  // leaves a 29-bit dividend and a 16-bit divisor. Fourteen quotient bits
  // are formed, and either of the top two set means a result above 4095.
  logic [28:0] dividend;
  logic [15:0] dividend_divisor;
  logic [16:0] partial [1:STAGES-1];
  logic [13:0] shift   [1:STAGES];
  logic [15:0] divisor [1:STAGES];

  always_ff @(posedge clk) begin
    if (load) begin
      dividend         <= {1'b0, sum} + {14'd0, weight[15:1]};
      dividend_divisor <= weight;
    end
  end

  // ---------------------------------------------------------------
  // Non-restoring steps
  // ---------------------------------------------------------------
  // A negative partial remainder is kept rather than restored, and the
  // next step adds the divisor instead of subtracting it. This takes the
  // restore select off the end of the carry chain and gives the same
  // quotient bits as restoring division.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [16:0] previous_partial;
    logic [13:0] previous_shift;
    logic [15:0] previous_divisor;
    logic        negative;
    logic [17:0] trial;
    logic [17:0] operand;
    logic [17:0] next_partial;
    logic        fits;

    if (stage == 1) begin : g_first
      assign previous_partial = {2'b00, dividend[28:14]};
      assign previous_shift   = dividend[13:0];
      assign previous_divisor = dividend_divisor;
    end else begin : g_next
      assign previous_partial = partial[stage-1];
      assign previous_shift   = shift[stage-1];
      assign previous_divisor = divisor[stage-1];
    end

    assign negative     = previous_partial[16];
    assign trial        = {previous_partial, previous_shift[13]};
    assign operand      = {2'b00, previous_divisor} ^ {18{~negative}};
    assign next_partial = trial + operand + {17'd0, ~negative};
    assign fits         = ~next_partial[17];

    always_ff @(posedge clk) begin
      shift[stage]   <= {previous_shift[12:0], fits};
      divisor[stage] <= previous_divisor;
    end

    // the last partial remainder is not needed
    if (stage < STAGES) begin : g_partial
      always_ff @(posedge clk) begin
        partial[stage] <= next_partial[16:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Clamp
  // ---------------------------------------------------------------
  assign weight_zero = divisor[STAGES] == 16'd0;
  assign quotient    = weight_zero ? 12'd0
                     : (shift[STAGES][13] | shift[STAGES][12]) ? 12'hFFF
                     : shift[STAGES][11:0];

endmodule
