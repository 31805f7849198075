// ------------------------------------------------------------------
// mfsr_strip_memory.sv : lane SRAMs and read/write arbitration
// ------------------------------------------------------------------

module mfsr_strip_memory (
    input  logic         clk,
    input  logic         test_enable,

    input  logic [7:0]   sample_read,
    input  logic [63:0]  sample_address,
    input  logic         record_read,
    input  logic [6:0]   record_address,
    output logic [511:0] sample_rdata,
    output logic [57:0]  record_rdata,

    input  logic         write_valid,
    input  logic         write_record,
    input  logic [2:0]   write_sram,
    input  logic [7:0]   write_address,
    input  logic [63:0]  write_data,
    output logic         write_done
);

    // Reads of the fetcher come from flops and always win, so the writer
    // holds its word until a cycle in which its macro is not read.

    logic [7:0] sample_write;
    logic       record_write;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            sample_write[k] = write_valid && !write_record
                              && write_sram == 3'(k) && !sample_read[k];
        end
        record_write = write_valid && write_record && !record_read;
        write_done   = (|sample_write) || record_write;
    end

    // ==============================================================
    // Sample SRAMs, two per frame
    // ==============================================================

    // Each macro's clock runs only in the cycles in which it is accessed,
    // because its view charges every clock edge whatever ce_in is. The
    // gate takes the same term as ce_in, so a stopped clock changes
    // nothing that ce_in low would not.
    for (genvar k = 0; k < 8; k++) begin : g_sample
        logic [7:0] address;
        logic       access;
        logic       sram_clk;

        assign address = sample_read[k] ? sample_address[8*k +: 8] : write_address;
        assign access  = sample_read[k] || sample_write[k];

        mfsr_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (access),
            .test_enable (test_enable),
            .gated_clk   (sram_clk)
        );

        mfsr_sram_256x64 u_sram (
            .clk   (sram_clk),
            .ce    (access),
            .we    (sample_write[k]),
            .addr  (address),
            .wdata (write_data),
            .rdata (sample_rdata[64*k +: 64])
        );
    end

    // ==============================================================
    // Record SRAM
    // ==============================================================

    logic [6:0]  record_port_address;
    logic        record_access;
    logic        record_clk;
    // Bits 63:58 of a record are reserved.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] record_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign record_port_address = record_read ? record_address : write_address[6:0];
    assign record_access       = record_read || record_write;

    mfsr_clock_gate u_record_clock_gate (
        .clk         (clk),
        .enable      (record_access),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
    );

    mfsr_sram_128x64 u_record_sram (
        .clk   (record_clk),
        .ce    (record_access),
        .we    (record_write),
        .addr  (record_port_address),
        .wdata (write_data),
        .rdata (record_word)
    );

    assign record_rdata = record_word[57:0];

endmodule
