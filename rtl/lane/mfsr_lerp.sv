// ------------------------------------------------------------------
// mfsr_lerp.sv : one rounded linear interpolation step
// ------------------------------------------------------------------

module mfsr_lerp #(
    parameter int WIDTH  = 10,
    parameter bit SIGNED = 1'b0
) (
    input  logic [WIDTH-1:0] near,
    input  logic [WIDTH-1:0] far,
    input  logic [5:0]       weight_near,
    input  logic [5:0]       weight_far,
    output logic [WIDTH-1:0] result
);

    localparam int OPERAND_WIDTH = SIGNED ? WIDTH : WIDTH + 1;
    localparam int SUM_WIDTH     = OPERAND_WIDTH + 8;

    localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(32);

    logic signed [OPERAND_WIDTH-1:0] near_operand;
    logic signed [OPERAND_WIDTH-1:0] far_operand;
    logic signed [6:0]               factor_near;
    logic signed [6:0]               factor_far;
    logic signed [OPERAND_WIDTH+6:0] product_near;
    logic signed [OPERAND_WIDTH+6:0] product_far;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [SUM_WIDTH-1:0]     sum;
    /* verilator lint_on UNUSEDSIGNAL */

    // Operand extension
    if (SIGNED) begin : g_signed
        assign near_operand = near;
        assign far_operand  = far;
    end else begin : g_unsigned
        assign near_operand = {1'b0, near};
        assign far_operand  = {1'b0, far};
    end

    assign factor_near = {1'b0, weight_near};
    assign factor_far  = {1'b0, weight_far};

    assign product_near = near_operand * factor_near;
    assign product_far  = far_operand * factor_far;
    assign sum          = product_near + product_far + HALF;

    // Floor shift, result in the range of the operands
    assign result = sum[WIDTH+5:6];

endmodule
