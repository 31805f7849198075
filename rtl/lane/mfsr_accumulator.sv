// ------------------------------------------------------------------
// mfsr_accumulator.sv : colour sums and output record queue
// ------------------------------------------------------------------

module mfsr_accumulator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pixel_start,
    input  logic         row_valid,
    input  logic         row_first,
    input  logic         row_last,
    input  logic         row_unit_last,
    input  logic [5:0]   row_colour,
    input  logic [35:0]  row_sample,
    input  logic [29:0]  row_weight,
    output logic         acc_ready,
    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_last,
    output logic [131:0] out_data
);

    localparam int DEPTH = 3;

    // ==================================================================
    // Weighted samples
    // ==================================================================

    // The sample is split in two six-bit halves, which keeps the multiply
    // stage short. The halves are added in the colour sums.
    logic        product_valid;
    logic        product_first;
    logic        product_last;
    logic        product_unit_last;
    logic [2:0]  product_match [3];
    logic [9:0]  product_weight [3];
    logic [15:0] product_low [3];
    logic [15:0] product_high [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= row_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_first     <= row_first;
        product_last      <= row_last;
        product_unit_last <= row_unit_last;
    end

    for (genvar sample = 0; sample < 3; sample++) begin : g_product
        logic [9:0] weight;
        logic [5:0] sample_low;
        logic [5:0] sample_high;

        assign weight      = row_weight[10*sample+:10];
        assign sample_low  = row_sample[12*sample+:6];
        assign sample_high = row_sample[12*sample+6+:6];

        always_ff @(posedge clk) begin
            product_weight[sample] <= weight;
            product_low[sample]    <= weight * sample_low;
            product_high[sample]   <= weight * sample_high;
        end

        for (genvar colour = 0; colour < 3; colour++) begin : g_match
            always_ff @(posedge clk) begin
                product_match[colour][sample] <= row_colour[2*sample+:2] == 2'(colour);
            end
        end
    end

    // ==================================================================
    // Colour sums
    // ==================================================================

    logic [27:0] sample_sum [3];
    logic [15:0] weight_sum [3];
    logic [27:0] sample_sum_next [3];
    logic [15:0] weight_sum_next [3];

    for (genvar colour = 0; colour < 3; colour++) begin : g_colour
        logic [27:0] low_add [3];
        logic [27:0] high_add [3];
        logic [15:0] weight_add [3];
        logic [27:0] sample_base;
        logic [15:0] weight_base;

        for (genvar sample = 0; sample < 3; sample++) begin : g_select
            logic match;

            assign match              = product_match[colour][sample];
            assign low_add[sample]    = match ? 28'(product_low[sample]) : 28'd0;
            assign high_add[sample]   = match ? 28'({product_high[sample], 6'b0}) : 28'd0;
            assign weight_add[sample] = match ? 16'(product_weight[sample]) : 16'd0;
        end

        assign sample_base = product_first ? 28'd0 : sample_sum[colour];
        assign weight_base = product_first ? 16'd0 : weight_sum[colour];

        assign sample_sum_next[colour] = sample_base + low_add[0] + low_add[1] + low_add[2] + high_add[0] + high_add[1] + high_add[2];
        assign weight_sum_next[colour] = weight_base + weight_add[0] + weight_add[1] + weight_add[2];

        always_ff @(posedge clk) begin
            if (product_valid) begin
                sample_sum[colour] <= sample_sum_next[colour];
                weight_sum[colour] <= weight_sum_next[colour];
            end
        end
    end

    // ==================================================================
    // Output queue
    // ==================================================================

    // Entry 0 is the head and drives the output port. A finished pixel is
    // written straight from the adders, one cycle ahead of the sum registers.
    logic         push;
    logic [131:0] push_data;
    logic         pop;
    logic [131:0] entry_data [DEPTH];
    logic         entry_last [DEPTH];
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] kept_valid;
    logic [DEPTH-1:0] write_entry;

    assign push      = product_valid && product_last;
    assign push_data = {weight_sum_next[2], weight_sum_next[1], weight_sum_next[0], sample_sum_next[2], sample_sum_next[1], sample_sum_next[0]};
    assign pop       = entry_valid[0] && out_ready;

    // Entries left after the pop, and the first free one
    assign kept_valid = pop ? (entry_valid >> 1) : entry_valid;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        if (entry == 0) begin : g_head
            assign write_entry[entry] = push && !kept_valid[entry];
        end else begin : g_tail
            assign write_entry[entry] = push && !kept_valid[entry] && kept_valid[entry-1];
        end

        if (entry == DEPTH - 1) begin : g_last
            always_ff @(posedge clk) begin
                if (write_entry[entry]) begin
                    entry_data[entry] <= push_data;
                end
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    entry_last[entry] <= 1'b0;
                end else if (write_entry[entry]) begin
                    entry_last[entry] <= product_unit_last;
                end
            end
        end else begin : g_shift
            always_ff @(posedge clk) begin
                if (write_entry[entry]) begin
                    entry_data[entry] <= push_data;
                end else if (pop) begin
                    entry_data[entry] <= entry_data[entry+1];
                end
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    entry_last[entry] <= 1'b0;
                end else if (write_entry[entry]) begin
                    entry_last[entry] <= product_unit_last;
                end else if (pop) begin
                    entry_last[entry] <= entry_last[entry+1];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= kept_valid | write_entry;
        end
    end

    assign out_valid = entry_valid[0];
    assign out_last  = entry_last[0];
    assign out_data  = entry_data[0];

    // ==================================================================
    // Admission
    // ==================================================================

    // Pixels started and not yet pushed. The ready flag ignores this
    // cycle's pop, which keeps out_ready on the queue alone and only delays
    // the flag by one cycle after a pop.
    logic [1:0] in_flight;
    logic [1:0] occupancy;
    logic [2:0] demand;

    always_comb begin
        occupancy = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            occupancy = occupancy + 2'(entry_valid[entry]);
        end
    end

    assign demand = 3'(occupancy) + 3'(in_flight) + 3'(pixel_start);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
            acc_ready <= 1'b0;
        end else begin
            in_flight <= in_flight + 2'(pixel_start) - 2'(push);
            acc_ready <= demand < 3'(DEPTH);
        end
    end

endmodule
