// ------------------------------------------------------------------
// mfsr_gate_shift_probe.sv : clock gate output count in shift
// ------------------------------------------------------------------

module mfsr_gate_shift_probe (
    input logic enable,
    input logic gated_clk
);

    // Gated clock edges are counted as they come and checked in the
    // middle of the next cycle of the bench's merge clock, against the
    // window that the bench held at the edge that ended the cycle.
    int unsigned seen          = 0;
    int unsigned checked       = 0;
    int          window        = 0;
    int          shift_cycles  = 0;
    int          shift_edges   = 0;
    int          enable_low    = 0;
    int          closed_cycles = 0;
    int          closed_edges  = 0;
    int          misses        = 0;
    logic        enable_before = 1'bx;
    string       gate;

    // Gate path below the design top, taken from this probe's own path
    localparam string TOP_PATH   = "mfsr_gate_shift_tb.dut.";
    localparam string PROBE_NAME = ".u_shift_probe";

    initial begin
        gate = $sformatf("%m");
        gate = gate.substr(TOP_PATH.len(), gate.len() - PROBE_NAME.len() - 1);
    end

    always @(posedge gated_clk) begin
        seen++;
    end

    always @(posedge mfsr_gate_shift_tb.merge_clk) begin
        window <= mfsr_gate_shift_tb.window;
    end

    function automatic void miss(string text);
        misses++;
        if (misses == 1) begin
            $display("MISS gate shift %s: %s at %0t", gate, text, $time);
            $error("clock gate does not follow scan_en");
        end
    endfunction

    // The enable is read in the low phase, where the gate's latch takes
    // it, and counted with the edge that ends the cycle.
    always @(negedge mfsr_gate_shift_tb.merge_clk) begin
        if (window == mfsr_gate_shift_tb.WINDOW_SHIFT) begin
            shift_cycles++;
            shift_edges += int'(seen - checked);
            if (enable_before === 1'b0)
                enable_low++;
            if (seen - checked != 1)
                miss($sformatf("%0d clock edges in a shift cycle", seen - checked));
        end else if (window == mfsr_gate_shift_tb.WINDOW_CLOSED) begin
            closed_cycles++;
            closed_edges += int'(seen - checked);
            if (enable_before === 1'b0 && seen != checked)
                miss("clock edge with scan_en and enable low");
        end
        enable_before = enable;
        checked       = seen;
    end

    // The run script reads one line for every gate
    final begin
        $display("SHIFT %s shift %0d edges %0d enable_low %0d closed %0d closed_edges %0d",
                 gate, shift_cycles, shift_edges, enable_low, closed_cycles, closed_edges);
    end

endmodule

bind mfsr_clock_gate mfsr_gate_shift_probe u_shift_probe (.*);
