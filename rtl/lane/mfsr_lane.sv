// ------------------------------------------------------------------
// mfsr_lane.sv : merge lane top
// ------------------------------------------------------------------

module mfsr_lane (
    input  logic         merge_clk,
    input  logic         merge_rst_n,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [1:0]   in_kind,
    input  logic         in_last,
    input  logic [63:0]  in_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_last,
    output logic [131:0] out_data,

    input  logic [1:0]   cfg_cfa,

    output logic         sts_idle,
    output logic         sts_order_error,
    output logic         sts_header_error,
    output logic         sts_framing_error,

    input  logic         scan_en,
    // Scan chains are stitched in the layout.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // ==============================================================
    // Port registers
    // ==============================================================

    logic        reset_n;
    logic        pin_valid;
    logic [1:0]  pin_kind;
    logic        pin_last;
    logic [63:0] pin_data;
    logic [1:0]  cfa;

    always_ff @(posedge merge_clk) begin
        reset_n <= merge_rst_n;
    end

    always_ff @(posedge merge_clk) begin
        if (!reset_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= in_valid && in_ready;
        end
    end

    always_ff @(posedge merge_clk) begin
        pin_kind <= in_kind;
        pin_last <= in_last;
        pin_data <= in_data;
        cfa      <= cfg_cfa;
    end

    // ==============================================================
    // Input queue
    // ==============================================================

    // in_ready is a flop, so it counts every word that may still arrive
    // without a new grant and ignores the pops of this cycle.

    logic [66:0] queue [4];
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic        word_pop;
    logic [66:0] queue_head;

    assign queue_head       = queue[queue_read];
    assign queue_count_next = queue_count + {2'd0, pin_valid} - {2'd0, word_pop};

    always_ff @(posedge merge_clk) begin
        if (!reset_n) begin
            queue_read  <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
            in_ready    <= 1'b0;
        end else begin
            if (pin_valid) begin
                queue_write <= queue_write + 2'd1;
            end
            if (word_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count_next;
            in_ready    <= {1'b0, queue_count} + {3'd0, pin_valid} + {3'd0, in_valid && in_ready} <= 4'd3;
        end
    end

    always_ff @(posedge merge_clk) begin
        if (pin_valid) begin
            queue[queue_write] <= {pin_kind, pin_last, pin_data};
        end
    end

    // ==============================================================
    // Unit clock gate hold
    // ==============================================================

    // Every unit gate stays open while the lane is in reset and for 16
    // cycles after it, as the lane gates of the top do.

    logic [4:0] gate_hold_count;
    logic       gates_held;
    logic       gates_held_next;

    always_ff @(posedge merge_clk) begin
        if (!reset_n) begin
            gate_hold_count <= 5'd16;
        end else if (gate_hold_count != 5'd0) begin
            gate_hold_count <= gate_hold_count - 5'd1;
        end
    end

    assign gates_held = !reset_n || gate_hold_count != 5'd0;

    // Hold in the next cycle. Its reset_n term is the reset of the enable
    // registers below.
    assign gates_held_next = !merge_rst_n || gate_hold_count > 5'd1;

    // ==============================================================
    // Strip writer, buffers and window fetcher
    // ==============================================================

    logic         unit_start;
    logic         unit_open;
    logic [11:0]  unit_y0;
    logic [9:0]   unit_rows;
    logic [1:0]   unit_phase;
    logic [1:0]   unit_cfa;
    logic         unit_done;
    logic         fetch_busy;
    logic         row_start;
    logic         row_end;
    logic [4:0]   tile_row;
    logic [31:0]  row_complete;
    logic [4:0]   record_rows;

    logic         write_valid;
    logic         write_record;
    logic [2:0]   write_sram;
    logic [7:0]   write_address;
    logic [63:0]  write_data;
    logic         write_done;
    logic [7:0]   sample_read;
    logic [63:0]  sample_address;
    logic         record_read;
    logic [6:0]   record_address;
    logic [511:0] sample_rdata;
    logic [57:0]  record_rdata;

    logic         order_error;
    logic         header_error;
    logic         framing_error;
    logic         fetch_clk;

    // Unit enable registers
    // The writer and fetcher enables are flip-flops on merge_clk, set one
    // cycle ahead. A unit gate sits high in the clock tree and its clock
    // pin leads the registers behind it by about 150 ps, so an enable
    // decoded from leaf flip-flops in the same cycle would reach it late.
    logic         writer_enable;
    logic         writer_enable_next;
    logic         writer_clk;
    logic         head_may_pop;
    logic         fetch_enable;
    logic         fetch_enable_next;

    // A word that waits at the head of the queue can be taken only after a
    // word arrives in an empty queue, or after the writer or tile_row
    // changes. The other terms open the gate for those changes, except for
    // the ones that unit_done and row_start make.
    assign head_may_pop = queue_count_next != 3'd0
                          && (queue_count == 3'd0 || unit_done || row_start);

    // Strip writer
    assign writer_enable_next = gates_held_next || head_may_pop || word_pop || write_valid
                                || unit_start || row_end;

    // Window fetcher
    assign fetch_enable_next = gates_held_next || fetch_busy || unit_start || word_pop || write_valid;

    always_ff @(posedge merge_clk) begin
        if (!reset_n) begin
            writer_enable <= 1'b1;
            fetch_enable  <= 1'b1;
        end else begin
            writer_enable <= writer_enable_next;
            fetch_enable  <= fetch_enable_next;
        end
    end

    // Strip writer gate
    mfsr_clock_gate u_writer_gate (
        .clk         (merge_clk),
        .enable      (writer_enable),
        .test_enable (scan_en),
        .gated_clk   (writer_clk)
    );

    mfsr_strip_writer u_writer (
        .clk              (writer_clk),
        .rst_n            (reset_n),
        .word_valid       (queue_count != 3'd0),
        .word_kind        (queue_head[66:65]),
        .word_last        (queue_head[64]),
        .word_data        (queue_head[63:0]),
        .word_pop         (word_pop),
        .cfg_cfa          (cfa),
        .unit_start       (unit_start),
        .unit_open        (unit_open),
        .unit_y0          (unit_y0),
        .unit_rows        (unit_rows),
        .unit_phase       (unit_phase),
        .unit_cfa         (unit_cfa),
        .unit_done        (unit_done),
        .row_start        (row_start),
        .tile_row         (tile_row),
        .write_valid      (write_valid),
        .write_record     (write_record),
        .write_sram       (write_sram),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_done       (write_done),
        .row_complete     (row_complete),
        .record_rows      (record_rows),
        .order_error      (order_error),
        .header_error     (header_error),
        .framing_error    (framing_error)
    );

    mfsr_strip_memory u_memory (
        .clk            (fetch_clk),
        .test_enable    (scan_en),
        .sample_read    (sample_read),
        .sample_address (sample_address),
        .record_read    (record_read),
        .record_address (record_address),
        .sample_rdata   (sample_rdata),
        .record_rdata   (record_rdata),
        .write_valid    (write_valid),
        .write_record   (write_record),
        .write_sram     (write_sram),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_done     (write_done)
    );

    logic         acc_ready;
    logic         win_valid;
    logic [1:0]   win_frame;
    logic [1:0]   win_row;
    logic         win_first;
    logic         win_last;
    logic         win_unit_last;
    logic [35:0]  win_sample;
    logic [5:0]   win_colour;
    logic [3:0]   win_fx;
    logic [3:0]   win_fy;
    logic [5:0]   win_ax;
    logic [5:0]   win_ay;
    logic [151:0] win_terms;

    // Window fetcher gate, which also clocks the SRAM gates
    mfsr_clock_gate u_fetch_gate (
        .clk         (merge_clk),
        .enable      (fetch_enable),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    mfsr_window_fetch u_fetch (
        .clk            (fetch_clk),
        .rst_n          (reset_n),
        .unit_start     (unit_start),
        .unit_y0        (unit_y0),
        .unit_rows      (unit_rows),
        .unit_phase     (unit_phase),
        .unit_cfa       (unit_cfa),
        .unit_done      (unit_done),
        .busy           (fetch_busy),
        .row_complete   (row_complete),
        .record_rows    (record_rows),
        .row_start      (row_start),
        .row_end        (row_end),
        .tile_row       (tile_row),
        .sample_read    (sample_read),
        .sample_address (sample_address),
        .record_read    (record_read),
        .record_address (record_address),
        .sample_rdata   (sample_rdata),
        .record_rdata   (record_rdata),
        .acc_ready      (acc_ready),
        .win_valid      (win_valid),
        .win_frame      (win_frame),
        .win_row        (win_row),
        .win_first      (win_first),
        .win_last       (win_last),
        .win_unit_last  (win_unit_last),
        .win_sample     (win_sample),
        .win_colour     (win_colour),
        .win_fx         (win_fx),
        .win_fy         (win_fy),
        .win_ax         (win_ax),
        .win_ay         (win_ay),
        .win_terms      (win_terms)
    );

    // ==============================================================
    // Arithmetic datapath behind its clock gate
    // ==============================================================

    // The kernel unit and the accumulator share one gate, which is open
    // from the first window row of a pixel until the cycle after its
    // record has left for the output register. The registered term lags
    // by one cycle, so that the accumulator's ready flag can follow the
    // last pop.

    logic         datapath_active;
    logic         datapath_enable;
    logic         datapath_clk;
    logic [7:0]   pixels_pending;
    logic         result_valid;
    logic         result_ready;
    logic         result_last;
    logic [131:0] result_data;
    logic         result_push;

    assign result_push = result_valid && result_ready;

    always_ff @(posedge merge_clk) begin
        if (!reset_n) begin
            pixels_pending  <= 8'd0;
            datapath_active <= 1'b0;
        end else begin
            pixels_pending  <= pixels_pending + {7'd0, win_valid && win_first} - {7'd0, result_push};
            datapath_active <= win_valid || pixels_pending != 8'd0;
        end
    end

    assign datapath_enable = gates_held || win_valid || datapath_active;

    mfsr_clock_gate u_datapath_gate (
        .clk         (merge_clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    mfsr_merge_datapath u_datapath (
        .clk           (datapath_clk),
        .rst_n         (reset_n),
        .win_valid     (win_valid),
        .win_frame     (win_frame),
        .win_row       (win_row),
        .win_first     (win_first),
        .win_last      (win_last),
        .win_unit_last (win_unit_last),
        .win_sample    (win_sample),
        .win_colour    (win_colour),
        .win_fx        (win_fx),
        .win_fy        (win_fy),
        .win_ax        (win_ax),
        .win_ay        (win_ay),
        .win_terms     (win_terms),
        .acc_ready     (acc_ready),
        .out_valid     (result_valid),
        .out_ready     (result_ready),
        .out_last      (result_last),
        .out_data      (result_data)
    );

    // ==============================================================
    // Output register
    // ==============================================================

    // Two entries, so that out_ready reaches only the pop of the head
    // and the datapath sees a ready taken from flops.

    logic         tail_valid;
    logic         tail_last;
    logic [131:0] tail_data;
    logic         out_pop;

    assign result_ready = !tail_valid;
    assign out_pop      = out_valid && out_ready;

    always_ff @(posedge merge_clk) begin
        if (!reset_n) begin
            out_valid  <= 1'b0;
            tail_valid <= 1'b0;
        end else if (out_pop) begin
            out_valid  <= tail_valid || result_push;
            tail_valid <= 1'b0;
        end else if (result_push) begin
            out_valid  <= 1'b1;
            tail_valid <= out_valid;
        end
    end

    always_ff @(posedge merge_clk) begin
        if (out_pop) begin
            out_last <= tail_valid ? tail_last : result_last;
            out_data <= tail_valid ? tail_data : result_data;
        end else if (result_push && !out_valid) begin
            out_last <= result_last;
            out_data <= result_data;
        end
        if (result_push && out_valid && !out_pop) begin
            tail_last <= result_last;
            tail_data <= result_data;
        end
    end

    // ==============================================================
    // Status
    // ==============================================================

    always_ff @(posedge merge_clk) begin
        if (!reset_n) begin
            sts_idle          <= 1'b0;
            sts_order_error   <= 1'b0;
            sts_header_error  <= 1'b0;
            sts_framing_error <= 1'b0;
        end else begin
            sts_idle          <= !unit_open && !fetch_busy && queue_count == 3'd0 && !pin_valid
                                 && pixels_pending == 8'd0 && !out_valid;
            sts_order_error   <= order_error;
            sts_header_error  <= header_error;
            sts_framing_error <= framing_error;
        end
    end

endmodule
