// ------------------------------------------------------------------
// mfsr_interp.sv : bilinear interpolation of the kernel terms
// ------------------------------------------------------------------

module mfsr_interp (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic [151:0]       terms,
    input  logic [5:0]         weight_x,
    input  logic [5:0]         weight_y,
    input  logic [3:0]         offset_x,
    input  logic [3:0]         offset_y,
    output logic               done,
    output logic [9:0]         term_a,
    output logic signed [9:0]  term_b,
    output logic [9:0]         term_c,
    output logic [7:0]         term_r,
    output logic [3:0]         done_offset_x,
    output logic [3:0]         done_offset_y
);

    // A job takes the four shared lerp units for three cycles: the top
    // pair of records, the bottom pair, then the vertical step. The next
    // frame's first window row comes three cycles after this one at the
    // earliest, so a job never meets the one before it.

    // ==================================================================
    // Phase sequence
    // ==================================================================

    logic phase_top;
    logic phase_bottom;
    logic phase_vertical;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_top      <= 1'b0;
            phase_bottom   <= 1'b0;
            phase_vertical <= 1'b0;
            done           <= 1'b0;
        end else begin
            phase_top      <= start;
            phase_bottom   <= phase_top;
            phase_vertical <= phase_bottom;
            done           <= phase_vertical;
        end
    end

    // ==================================================================
    // Operand registers
    // ==================================================================

    // Record fields {rob, c, b, a}. Operands and weights are loaded one
    // cycle ahead of their phase to keep the selects off the lerp path.
    logic [37:0] near;
    logic [37:0] far;
    logic [37:0] bottom_near;
    logic [37:0] bottom_far;
    logic [5:0]  weight_near;
    logic [5:0]  weight_far;
    logic [5:0]  job_weight_y;
    logic [3:0]  job_offset_x;
    logic [3:0]  job_offset_y;
    logic [37:0] current;
    logic [37:0] result;

    always_ff @(posedge clk) begin
        if (start) begin
            near         <= terms[37:0];
            far          <= terms[75:38];
            bottom_near  <= terms[113:76];
            bottom_far   <= terms[151:114];
            job_weight_y <= weight_y;
            job_offset_x <= offset_x;
            job_offset_y <= offset_y;
        end else if (phase_top) begin
            near <= bottom_near;
            far  <= bottom_far;
        end else if (phase_bottom) begin
            near <= current;
            far  <= result;
        end
    end

    // 64 - weight taken modulo 64, exact for weights 1 to 63
    always_ff @(posedge clk) begin
        if (start) begin
            weight_near <= 6'd0 - weight_x;
            weight_far  <= weight_x;
        end else if (phase_bottom) begin
            weight_near <= 6'd0 - job_weight_y;
            weight_far  <= job_weight_y;
        end
    end

    // ==================================================================
    // Lerp units
    // ==================================================================

    mfsr_lerp #(
        .WIDTH  (10),
        .SIGNED (1'b0)
    ) u_lerp_a (
        .near        (near[9:0]),
        .far         (far[9:0]),
        .weight_near (weight_near),
        .weight_far  (weight_far),
        .result      (result[9:0])
    );

    mfsr_lerp #(
        .WIDTH  (10),
        .SIGNED (1'b1)
    ) u_lerp_b (
        .near        (near[19:10]),
        .far         (far[19:10]),
        .weight_near (weight_near),
        .weight_far  (weight_far),
        .result      (result[19:10])
    );

    mfsr_lerp #(
        .WIDTH  (10),
        .SIGNED (1'b0)
    ) u_lerp_c (
        .near        (near[29:20]),
        .far         (far[29:20]),
        .weight_near (weight_near),
        .weight_far  (weight_far),
        .result      (result[29:20])
    );

    mfsr_lerp #(
        .WIDTH  (8),
        .SIGNED (1'b0)
    ) u_lerp_r (
        .near        (near[37:30]),
        .far         (far[37:30]),
        .weight_near (weight_near),
        .weight_far  (weight_far),
        .result      (result[37:30])
    );

    // ==================================================================
    // Result register
    // ==================================================================

    always_ff @(posedge clk) begin
        current       <= result;
        done_offset_x <= job_offset_x;
        done_offset_y <= job_offset_y;
    end

    assign term_a = current[9:0];
    assign term_b = current[19:10];
    assign term_c = current[29:20];
    assign term_r = current[37:30];

endmodule
