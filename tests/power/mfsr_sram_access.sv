// ------------------------------------------------------------------
// mfsr_sram_access.sv : lane SRAM access and clock counts
// ------------------------------------------------------------------

module mfsr_sram_access (
    input logic       merge_clk,
    input logic       fetch_clk,
    input logic       fetch_enable,
    input logic       scan_en,
    input logic [7:0] sample_read,
    input logic       record_read
);

    // ==============================================================
    // Access terms
    // ==============================================================

    // The write terms live inside the strip memory, where the reads of
    // the fetcher have already taken priority over them.
    logic [8:0] read;
    logic [8:0] write;

    assign read  = {record_read, sample_read};
    assign write = {u_memory.record_write, u_memory.sample_write};

    // ==============================================================
    // Counts
    // ==============================================================

    // Counted over the whole run from time zero, as the workload activity
    // of the power analysis is. A cycle counts at the lane clock edge that
    // ends it, where the SRAM would take its access.
    longint merge_cycles = 0;
    longint fetch_cycles = 0;
    longint unclocked    = 0;
    longint reads  [9];
    longint writes [9];

    initial begin
        for (int k = 0; k < 9; k++) begin
            reads[k]  = 0;
            writes[k] = 0;
        end
    end

    always @(posedge merge_clk) begin
        merge_cycles++;
        if ((read | write) !== 9'd0 && (fetch_enable || scan_en) !== 1'b1) begin
            unclocked++;
        end
    end

    always @(posedge fetch_clk) begin
        fetch_cycles++;
        for (int k = 0; k < 9; k++) begin
            if (read[k] === 1'b1) reads[k]++;
            if (write[k] === 1'b1) writes[k]++;
        end
    end

    // ==============================================================
    // Report
    // ==============================================================

    string line;

    final begin
        line = $sformatf("SRAM ACCESS %m merge %0d fetch %0d unclocked %0d reads", merge_cycles, fetch_cycles,
                         unclocked);
        for (int k = 0; k < 9; k++) line = {line, $sformatf(" %0d", reads[k])};
        line = {line, " writes"};
        for (int k = 0; k < 9; k++) line = {line, $sformatf(" %0d", writes[k])};
        $display("%s", line);
    end

endmodule

bind mfsr_lane mfsr_sram_access u_sram_access (
    .merge_clk    (merge_clk),
    .fetch_clk    (fetch_clk),
    .fetch_enable (fetch_enable),
    .scan_en      (scan_en),
    .sample_read  (sample_read),
    .record_read  (record_read)
);
