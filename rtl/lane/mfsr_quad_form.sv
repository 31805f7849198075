// ------------------------------------------------------------------
// mfsr_quad_form.sv : quadratic form and table index per row
// ------------------------------------------------------------------

module mfsr_quad_form (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              load,
    input  logic [9:0]        term_a,
    input  logic signed [9:0] term_b,
    input  logic [9:0]        term_c,
    input  logic [7:0]        term_r,
    input  logic [3:0]        offset_x,
    input  logic [3:0]        offset_y,
    input  logic              row_up,
    input  logic              row_down,
    output logic [23:0]       index,
    output logic [2:0]        beyond,
    output logic [7:0]        robustness
);

    // Sums are kept modulo 2^23. Every q of a valid record fits 23 signed
    // bits, so intermediate wrap-around never changes a result.
    localparam int QW = 23;

    // q(i, j) = k0 + i ki + j kj + 256 (i^2 a + j^2 c) + 512 i j b, with
    // ki = -32 sum_i, kj = -32 sum_j, sum_i = a fx + b fy, sum_j = b fx + c fy
    // and k0 = fx (a fx + 2 b fy) + fy (c fy).

    // ==================================================================
    // Stage 1: first-order products
    // ==================================================================

    logic signed [4:0]  fx_signed;
    logic signed [4:0]  fy_signed;
    logic [13:0]        a_fx;
    logic [13:0]        c_fy;
    logic signed [14:0] b_fx;
    logic signed [14:0] b_fy;
    logic signed [15:0] a_fx_extended;
    logic signed [15:0] c_fy_extended;
    logic signed [15:0] b_fy_extended;

    assign fx_signed = {1'b0, offset_x};
    assign fy_signed = {1'b0, offset_y};

    assign a_fx = term_a * offset_x;
    assign c_fy = term_c * offset_y;
    assign b_fx = term_b * fx_signed;
    assign b_fy = term_b * fy_signed;

    assign a_fx_extended = {2'b00, a_fx};
    assign c_fy_extended = {2'b00, c_fy};
    assign b_fy_extended = 16'(b_fy);

    logic signed [15:0] first_sum_i;
    logic signed [15:0] first_sum_j;
    logic signed [16:0] first_centre_x;
    logic [13:0]        first_c_fy;
    logic [9:0]         first_a;
    logic signed [9:0]  first_b;
    logic [9:0]         first_c;
    logic [7:0]         first_r;
    logic [3:0]         first_fx;
    logic [3:0]         first_fy;
    logic               first_valid;

    always_ff @(posedge clk) begin
        first_sum_i    <= a_fx_extended + b_fy;
        first_sum_j    <= b_fx + c_fy_extended;
        first_centre_x <= 17'(a_fx_extended) + 17'(b_fy_extended <<< 1);
        first_c_fy     <= c_fy;
        first_a        <= term_a;
        first_b        <= term_b;
        first_c        <= term_c;
        first_r        <= term_r;
        first_fx       <= offset_x;
        first_fy       <= offset_y;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= load;
        end
    end

    // ==================================================================
    // Stage 2: frame coefficients
    // ==================================================================

    logic signed [4:0]    first_fx_signed;
    logic signed [21:0]   centre_x;
    logic [17:0]          centre_y;
    logic signed [QW-1:0] centre;
    logic signed [QW-1:0] scaled_i;
    logic signed [QW-1:0] scaled_j;
    logic signed [QW-1:0] c_shifted;
    logic signed [QW-1:0] b_shifted;

    assign first_fx_signed = {1'b0, first_fx};

    assign centre_x  = first_centre_x * first_fx_signed;
    assign centre_y  = first_c_fy * first_fy;
    assign centre    = QW'(centre_x) + QW'(centre_y);
    assign scaled_i  = QW'(first_sum_i) <<< 5;
    assign scaled_j  = QW'(first_sum_j) <<< 5;
    assign c_shifted = QW'({first_c, 8'b0});
    assign b_shifted = QW'(first_b) <<< 9;

    // Held for the whole frame, until the next frame's job lands
    logic signed [QW-1:0] frame_k0;
    logic signed [QW-1:0] frame_ki;
    logic signed [QW-1:0] frame_row_up;
    logic signed [QW-1:0] frame_row_down;
    logic signed [QW-1:0] frame_col_up;
    logic signed [QW-1:0] frame_col_down;
    logic [9:0]           frame_a;
    logic [7:0]           frame_r;

    always_ff @(posedge clk) begin
        if (first_valid) begin
            frame_k0       <= centre;
            frame_ki       <= -scaled_i;
            frame_row_up   <= c_shifted + scaled_j;
            frame_row_down <= c_shifted - scaled_j;
            frame_col_up   <= -scaled_i - b_shifted;
            frame_col_down <= b_shifted - scaled_i;
            frame_a        <= first_a;
            frame_r        <= first_r;
        end
    end

    // ==================================================================
    // Stage 3: three samples of a row
    // ==================================================================

    logic signed [QW-1:0] row_term;
    logic signed [QW-1:0] column_term;
    logic signed [QW-1:0] row_centre;
    logic signed [QW-1:0] a_shifted;
    logic signed [QW-1:0] q [3];

    // Row 0 is j = -1, row 2 is j = +1
    always_comb begin
        if (row_up) begin
            row_term    = frame_row_up;
            column_term = frame_col_up;
        end else if (row_down) begin
            row_term    = frame_row_down;
            column_term = frame_col_down;
        end else begin
            row_term    = '0;
            column_term = frame_ki;
        end
    end

    assign a_shifted  = QW'({frame_a, 8'b0});
    assign row_centre = frame_k0 + row_term;

    assign q[0] = row_centre - column_term + a_shifted;
    assign q[1] = row_centre;
    assign q[2] = row_centre + column_term + a_shifted;

    // Table index, and the flag for an index past the table
    logic [7:0] index_next [3];
    logic [2:0] beyond_next;

    for (genvar sample = 0; sample < 3; sample++) begin : g_sample
        assign index_next[sample]  = q[sample][QW-1] ? 8'd0 : q[sample][16:9];
        assign beyond_next[sample] = !q[sample][QW-1] && (q[sample][QW-2:17] != '0);
    end

    always_ff @(posedge clk) begin
        index      <= {index_next[2], index_next[1], index_next[0]};
        beyond     <= beyond_next;
        robustness <= frame_r;
    end

endmodule
