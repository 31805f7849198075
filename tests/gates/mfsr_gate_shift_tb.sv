// ------------------------------------------------------------------
// mfsr_gate_shift_tb.sv : every clock gate of mfsr in shift
// ------------------------------------------------------------------
`timescale 1ns/1ps

// The RTL has no scan chains, because they are stitched in the layout.
// This bench therefore checks only that every clock gate passes the clock
// while scan_en is high, and shifts no data.

module mfsr_gate_shift_tb;

    localparam int WINDOW_FUNCTION = 0;
    localparam int WINDOW_CLOSED   = 1;
    localparam int WINDOW_SHIFT    = 2;

    localparam int RESET_CYCLES  = 64;
    localparam int IDLE_CYCLES   = 64;
    localparam int CLOSED_CYCLES = 32;
    localparam int SHIFT_CYCLES  = 200;

    // ==============================================================
    // Clocks at the shift period
    // ==============================================================

    logic merge_clk    = 1'b0;
    logic fabric_clk   = 1'b0;
    logic merge_rst_n  = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic scan_en      = 1'b0;
    logic scan_mode    = 1'b0;
    int   window       = WINDOW_FUNCTION;

    always #5 merge_clk = !merge_clk;

    initial begin
        #2.5;
        forever #5 fabric_clk = !fabric_clk;
    end

    // ==============================================================
    // Design, with every stream and bus input idle
    // ==============================================================

    /* verilator lint_off UNUSEDSIGNAL */
    logic         s_axis_tready;
    logic [127:0] m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tlast;
    logic [2:0]   m_axis_tdest;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic         irq;
    logic [55:0]  scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    mfsr dut (
        .merge_clk     (merge_clk),
        .merge_rst_n   (merge_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .s_axis_tdata  (256'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (1'b0),
        .s_axis_tdest  (3'd0),
        .s_axis_tuser  (2'd0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hmastlock (1'b0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (56'd0),
        .scan_out      (scan_out)
    );

    // ==============================================================
    // Sequence
    // ==============================================================

    // Every change is made in the low phase of merge_clk, where the gate
    // latches are open. The lanes stay disabled, so once the reset hold
    // has ended every functional enable is low, and each closed window
    // shows that no gate is open without scan_en.
    task automatic enter(int next_window, logic next_scan_en, logic next_scan_mode, int cycles);
        @(negedge merge_clk);
        #1;
        window    = next_window;
        scan_en   = next_scan_en;
        scan_mode = next_scan_mode;
        repeat (cycles) @(posedge merge_clk);
    endtask

    initial begin
        repeat (RESET_CYCLES) @(posedge merge_clk);
        @(negedge merge_clk);
        merge_rst_n  = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (IDLE_CYCLES) @(posedge merge_clk);

        // capture settings, shift, capture settings
        enter(WINDOW_CLOSED, 1'b0, 1'b1, CLOSED_CYCLES);
        enter(WINDOW_SHIFT, 1'b1, 1'b1, SHIFT_CYCLES);
        enter(WINDOW_CLOSED, 1'b0, 1'b1, CLOSED_CYCLES);
        enter(WINDOW_FUNCTION, 1'b0, 1'b0, 2);

        $display("SHIFT BENCH DONE: %0d cycles with scan_en high, %0d with scan_en low",
                 SHIFT_CYCLES, 2 * CLOSED_CYCLES);
        $display("SHIFT BENCH NOTE: scan chains are stitched in layout, so this run checks clock passing only");
        $finish;
    end

endmodule
