// ------------------------------------------------------------------
// mfsr_kernel.sv : sample weights for one window row
// ------------------------------------------------------------------

module mfsr_kernel (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         win_valid,
    input  logic [1:0]   win_row,
    input  logic [3:0]   win_fx,
    input  logic [3:0]   win_fy,
    input  logic [5:0]   win_ax,
    input  logic [5:0]   win_ay,
    input  logic [151:0] win_terms,
    output logic [29:0]  weight
);

    // ==================================================================
    // Interpolation, once per pixel and frame
    // ==================================================================

    logic              start;
    logic              terms_valid;
    logic [9:0]        term_a;
    logic signed [9:0] term_b;
    logic [9:0]        term_c;
    logic [7:0]        term_r;
    logic [3:0]        offset_x;
    logic [3:0]        offset_y;

    assign start = win_valid && (win_row == 2'd0);

    mfsr_interp u_interp (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start),
        .terms         (win_terms),
        .weight_x      (win_ax),
        .weight_y      (win_ay),
        .offset_x      (win_fx),
        .offset_y      (win_fy),
        .done          (terms_valid),
        .term_a        (term_a),
        .term_b        (term_b),
        .term_c        (term_c),
        .term_r        (term_r),
        .done_offset_x (offset_x),
        .done_offset_y (offset_y)
    );

    // ==================================================================
    // Row index delay
    // ==================================================================

    // The frame coefficients land six cycles after the frame's first row,
    // so every row meets them six cycles after its own arrival. The last
    // stage holds the row decoded.
    localparam int ROW_DELAY = 6;

    logic [1:0] row_delay [ROW_DELAY-1];
    logic       row_up;
    logic       row_down;

    always_ff @(posedge clk) begin
        row_delay[0] <= win_row;
        for (int stage = 1; stage < ROW_DELAY - 1; stage++) begin
            row_delay[stage] <= row_delay[stage-1];
        end
        row_up   <= row_delay[ROW_DELAY-2] == 2'd0;
        row_down <= row_delay[ROW_DELAY-2] == 2'd2;
    end

    // ==================================================================
    // Quadratic form
    // ==================================================================

    logic [23:0] index;
    logic [2:0]  beyond;
    logic [7:0]  robustness;

    mfsr_quad_form u_quad_form (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (terms_valid),
        .term_a     (term_a),
        .term_b     (term_b),
        .term_c     (term_c),
        .term_r     (term_r),
        .offset_x   (offset_x),
        .offset_y   (offset_y),
        .row_up     (row_up),
        .row_down   (row_down),
        .index      (index),
        .beyond     (beyond),
        .robustness (robustness)
    );

    // ==================================================================
    // Exponential table
    // ==================================================================

    logic [7:0] table_value [3];
    logic [7:0] kernel_value [3];
    logic [7:0] kernel_robustness;

    for (genvar sample = 0; sample < 3; sample++) begin : g_table
        mfsr_exp_table u_exp_table (
            .index (index[8*sample+:8]),
            .value (table_value[sample])
        );

        always_ff @(posedge clk) begin
            kernel_value[sample] <= beyond[sample] ? 8'd0 : table_value[sample];
        end
    end

    always_ff @(posedge clk) begin
        kernel_robustness <= robustness;
    end

    // ==================================================================
    // Robustness scaling
    // ==================================================================

    logic [15:0] scaled [3];

    for (genvar sample = 0; sample < 3; sample++) begin : g_scale
        assign scaled[sample] = kernel_value[sample] * kernel_robustness;

        always_ff @(posedge clk) begin
            weight[10*sample+:10] <= scaled[sample][15:6];
        end
    end

endmodule
