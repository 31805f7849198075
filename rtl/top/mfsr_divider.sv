// ------------------------------------------------------------------
// mfsr_divider.sv : rounded channel divider, two steps per stage
// ------------------------------------------------------------------

module mfsr_divider #(
  parameter int STAGES = 7
) (
  input  logic        clk,
  input  logic        slot,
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
  logic [15:0] remainder [1:STAGES];
  logic [13:0] shift     [1:STAGES];
  logic [15:0] divisor   [1:STAGES];

  always_ff @(posedge clk) begin
    if (load) begin
      dividend         <= {1'b0, sum} + {14'd0, weight[15:1]};
      dividend_divisor <= weight;
    end
  end

  // ---------------------------------------------------------------
  // Restoring steps
  // ---------------------------------------------------------------
  // A stage takes the next dividend when slot is low and works on its own
  // result when slot is high, one step in each cycle.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [15:0] previous_remainder;
    logic [13:0] previous_shift;
    logic [15:0] previous_divisor;
    logic [15:0] step_remainder;
    logic [13:0] step_shift;
    logic [15:0] step_divisor;
    logic [16:0] trial;
    logic [17:0] difference;
    logic        fits;

    if (stage == 1) begin : g_first
      assign previous_remainder = {1'b0, dividend[28:14]};
      assign previous_shift     = dividend[13:0];
      assign previous_divisor   = dividend_divisor;
    end else begin : g_next
      assign previous_remainder = remainder[stage-1];
      assign previous_shift     = shift[stage-1];
      assign previous_divisor   = divisor[stage-1];
    end

    assign step_remainder = slot ? remainder[stage] : previous_remainder;
    assign step_shift     = slot ? shift[stage]     : previous_shift;
    assign step_divisor   = slot ? divisor[stage]   : previous_divisor;
    assign trial          = {step_remainder, step_shift[13]};
    assign difference     = {1'b0, trial} - {2'b00, step_divisor};
    assign fits           = ~difference[17];

    always_ff @(posedge clk) begin
      remainder[stage] <= fits ? difference[15:0] : trial[15:0];
      shift[stage]     <= {step_shift[12:0], fits};
      divisor[stage]   <= step_divisor;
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
