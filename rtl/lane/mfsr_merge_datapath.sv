// ------------------------------------------------------------------
// mfsr_merge_datapath.sv : lane kernel and accumulator
// ------------------------------------------------------------------

module mfsr_merge_datapath (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         win_valid,
    // The frame number is not needed, because every frame is weighted alike
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]   win_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]   win_row,
    input  logic         win_first,
    input  logic         win_last,
    input  logic         win_unit_last,
    input  logic [35:0]  win_sample,
    input  logic [5:0]   win_colour,
    input  logic [3:0]   win_fx,
    input  logic [3:0]   win_fy,
    input  logic [5:0]   win_ax,
    input  logic [5:0]   win_ay,
    input  logic [151:0] win_terms,
    output logic         acc_ready,
    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_last,
    output logic [131:0] out_data
);

    // ==================================================================
    // Kernel
    // ==================================================================

    logic [29:0] weight;

    mfsr_kernel u_kernel (
        .clk       (clk),
        .rst_n     (rst_n),
        .win_valid (win_valid),
        .win_row   (win_row),
        .win_fx    (win_fx),
        .win_fy    (win_fy),
        .win_ax    (win_ax),
        .win_ay    (win_ay),
        .win_terms (win_terms),
        .weight    (weight)
    );

    // ==================================================================
    // Row delay
    // ==================================================================

    // Samples, colours and row flags wait for the kernel's weights
    localparam int KERNEL_LATENCY = 9;
    localparam int ROW_WIDTH      = 45;

    logic                 delay_valid [KERNEL_LATENCY];
    logic [ROW_WIDTH-1:0] delay_row   [KERNEL_LATENCY];
    logic [ROW_WIDTH-1:0] row;

    assign row = {win_unit_last, win_last, win_first, win_colour, win_sample};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int stage = 0; stage < KERNEL_LATENCY; stage++) begin
                delay_valid[stage] <= 1'b0;
            end
        end else begin
            delay_valid[0] <= win_valid;
            for (int stage = 1; stage < KERNEL_LATENCY; stage++) begin
                delay_valid[stage] <= delay_valid[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        delay_row[0] <= row;
        for (int stage = 1; stage < KERNEL_LATENCY; stage++) begin
            delay_row[stage] <= delay_row[stage-1];
        end
    end

    // ==================================================================
    // Accumulator
    // ==================================================================

    logic [ROW_WIDTH-1:0] aligned;

    assign aligned = delay_row[KERNEL_LATENCY-1];

    mfsr_accumulator u_accumulator (
        .clk           (clk),
        .rst_n         (rst_n),
        .pixel_start   (win_valid && win_first),
        .row_valid     (delay_valid[KERNEL_LATENCY-1]),
        .row_first     (aligned[42]),
        .row_last      (aligned[43]),
        .row_unit_last (aligned[44]),
        .row_colour    (aligned[41:36]),
        .row_sample    (aligned[35:0]),
        .row_weight    (weight),
        .acc_ready     (acc_ready),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_last      (out_last),
        .out_data      (out_data)
    );

endmodule
