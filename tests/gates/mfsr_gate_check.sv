// ------------------------------------------------------------------
// mfsr_gate_check.sv : lane unit clock gates against ungated copies
// ------------------------------------------------------------------

// Each gated unit of a lane runs beside a copy of itself on the lane
// clock, with the same inputs. While a gate is closed its unit keeps its
// state and the copy takes its ungated next state, so a gate that closes
// in a cycle in which the unit would change shows as a difference at the
// unit's outputs. Outputs of registers without reset are compared only
// where they are valid, since the two copies start from different values.
// The strip writer's other registers are compared as well, so that every
// register of the writer is checked. The nine SRAM gates are held to the
// ce pin of their macro instead, since a macro without a clock edge does
// nothing, exactly as with ce low.

module mfsr_gate_check (
    input logic         merge_clk,
    input logic         reset_n,
    input logic         scan_en,

    input logic         gates_held,
    input logic         writer_enable,
    input logic         fetch_enable,
    input logic         datapath_enable,
    input logic         writer_clk,
    input logic         fetch_clk,
    input logic         datapath_clk,

    // strip writer
    input logic [2:0]   queue_count,
    input logic [66:0]  queue_head,
    input logic [1:0]   cfa,
    input logic         word_pop,
    input logic         unit_start,
    input logic         unit_open,
    input logic [11:0]  unit_y0,
    input logic [9:0]   unit_rows,
    input logic [1:0]   unit_phase,
    input logic [1:0]   unit_cfa,
    input logic         write_valid,
    input logic         write_record,
    input logic [2:0]   write_sram,
    input logic [7:0]   write_address,
    input logic [63:0]  write_data,
    input logic         write_done,
    input logic [31:0]  row_complete,
    input logic [4:0]   record_rows,
    input logic         order_error,
    input logic         header_error,
    input logic         framing_error,

    // window fetcher
    input logic         unit_done,
    input logic         fetch_busy,
    input logic         row_start,
    input logic         row_end,
    input logic [4:0]   tile_row,
    input logic [7:0]   sample_read,
    input logic [63:0]  sample_address,
    input logic         record_read,
    input logic [6:0]   record_address,
    input logic [511:0] sample_rdata,
    input logic [57:0]  record_rdata,
    input logic         acc_ready,
    input logic         win_valid,
    input logic [1:0]   win_frame,
    input logic [1:0]   win_row,
    input logic         win_first,
    input logic         win_last,
    input logic         win_unit_last,
    input logic [35:0]  win_sample,
    input logic [5:0]   win_colour,
    input logic [3:0]   win_fx,
    input logic [3:0]   win_fy,
    input logic [5:0]   win_ax,
    input logic [5:0]   win_ay,
    input logic [151:0] win_terms,

    // kernel unit and accumulator
    input logic         result_valid,
    input logic         result_ready,
    input logic         result_last,
    input logic [131:0] result_data
);

    // ==============================================================
    // Ungated copies
    // ==============================================================

    logic         free_word_pop;
    logic         free_unit_start;
    logic         free_unit_open;
    logic [11:0]  free_unit_y0;
    logic [9:0]   free_unit_rows;
    logic [1:0]   free_unit_phase;
    logic [1:0]   free_unit_cfa;
    logic         free_write_valid;
    logic         free_write_record;
    logic [2:0]   free_write_sram;
    logic [7:0]   free_write_address;
    logic [63:0]  free_write_data;
    logic [31:0]  free_row_complete;
    logic [4:0]   free_record_rows;
    logic         free_order_error;
    logic         free_header_error;
    logic         free_framing_error;

    mfsr_strip_writer u_writer_free (
        .clk           (merge_clk),
        .rst_n         (reset_n),
        .word_valid    (queue_count != 3'd0),
        .word_kind     (queue_head[66:65]),
        .word_last     (queue_head[64]),
        .word_data     (queue_head[63:0]),
        .word_pop      (free_word_pop),
        .cfg_cfa       (cfa),
        .unit_start    (free_unit_start),
        .unit_open     (free_unit_open),
        .unit_y0       (free_unit_y0),
        .unit_rows     (free_unit_rows),
        .unit_phase    (free_unit_phase),
        .unit_cfa      (free_unit_cfa),
        .unit_done     (unit_done),
        .row_start     (row_start),
        .tile_row      (tile_row),
        .write_valid   (free_write_valid),
        .write_record  (free_write_record),
        .write_sram    (free_write_sram),
        .write_address (free_write_address),
        .write_data    (free_write_data),
        .write_done    (write_done),
        .row_complete  (free_row_complete),
        .record_rows   (free_record_rows),
        .order_error   (free_order_error),
        .header_error  (free_header_error),
        .framing_error (free_framing_error)
    );

    logic         free_unit_done;
    logic         free_fetch_busy;
    logic         free_row_start;
    logic         free_row_end;
    logic [4:0]   free_tile_row;
    logic [7:0]   free_sample_read;
    logic [63:0]  free_sample_address;
    logic         free_record_read;
    logic [6:0]   free_record_address;
    logic         free_win_valid;
    logic [1:0]   free_win_frame;
    logic [1:0]   free_win_row;
    logic         free_win_first;
    logic         free_win_last;
    logic         free_win_unit_last;
    logic [35:0]  free_win_sample;
    logic [5:0]   free_win_colour;
    logic [3:0]   free_win_fx;
    logic [3:0]   free_win_fy;
    logic [5:0]   free_win_ax;
    logic [5:0]   free_win_ay;
    logic [151:0] free_win_terms;

    mfsr_window_fetch u_fetch_free (
        .clk            (merge_clk),
        .rst_n          (reset_n),
        .unit_start     (unit_start),
        .unit_y0        (unit_y0),
        .unit_rows      (unit_rows),
        .unit_phase     (unit_phase),
        .unit_cfa       (unit_cfa),
        .unit_done      (free_unit_done),
        .busy           (free_fetch_busy),
        .row_complete   (row_complete),
        .record_rows    (record_rows),
        .row_start      (free_row_start),
        .row_end        (free_row_end),
        .tile_row       (free_tile_row),
        .sample_read    (free_sample_read),
        .sample_address (free_sample_address),
        .record_read    (free_record_read),
        .record_address (free_record_address),
        .sample_rdata   (sample_rdata),
        .record_rdata   (record_rdata),
        .acc_ready      (acc_ready),
        .win_valid      (free_win_valid),
        .win_frame      (free_win_frame),
        .win_row        (free_win_row),
        .win_first      (free_win_first),
        .win_last       (free_win_last),
        .win_unit_last  (free_win_unit_last),
        .win_sample     (free_win_sample),
        .win_colour     (free_win_colour),
        .win_fx         (free_win_fx),
        .win_fy         (free_win_fy),
        .win_ax         (free_win_ax),
        .win_ay         (free_win_ay),
        .win_terms      (free_win_terms)
    );

    logic         free_acc_ready;
    logic         free_result_valid;
    logic         free_result_last;
    logic [131:0] free_result_data;

    mfsr_merge_datapath u_datapath_free (
        .clk           (merge_clk),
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
        .acc_ready     (free_acc_ready),
        .out_valid     (free_result_valid),
        .out_ready     (result_ready),
        .out_last      (free_result_last),
        .out_data      (free_result_data)
    );

    // ==============================================================
    // Comparison
    // ==============================================================

    // Compared in the middle of each lane cycle, from the end of the
    // first reset on, and never in shift. A run from a random start state
    // shows random values on reset_n for its first few cycles, so the
    // checks arm only after four lane cycles of reset in a row.
    logic armed        = 1'b0;
    int   reset_cycles = 0;
    int   misses       = 0;

    always @(posedge merge_clk) begin
        if (reset_n) begin
            reset_cycles <= 0;
        end else if (reset_cycles < 4) begin
            reset_cycles <= reset_cycles + 1;
        end
        if (!reset_n && reset_cycles >= 3) begin
            armed <= 1'b1;
        end
    end

    function automatic void miss(string unit, string text);
        misses++;
        $display("MISS gate %s: %s differs from the ungated copy at %0t in %m", unit, text, $time);
        $error("clock gate of the %s closed while the unit would change", unit);
    endfunction

    always @(negedge merge_clk) begin
        if (armed && reset_n && !scan_en) begin
            // strip writer
            if (word_pop !== free_word_pop)
                miss("strip writer", "word_pop");
            if ({unit_start, unit_open, unit_y0, unit_rows, unit_phase, unit_cfa}
                !== {free_unit_start, free_unit_open, free_unit_y0, free_unit_rows, free_unit_phase, free_unit_cfa})
                miss("strip writer", "unit header");
            if (write_valid !== free_write_valid)
                miss("strip writer", "write_valid");
            if (write_valid && {write_record, write_sram, write_address, write_data}
                               !== {free_write_record, free_write_sram, free_write_address, free_write_data})
                miss("strip writer", "buffer write");
            if ({row_complete, record_rows} !== {free_row_complete, free_record_rows})
                miss("strip writer", "row and record flags");
            if ({order_error, header_error, framing_error}
                !== {free_order_error, free_header_error, free_framing_error})
                miss("strip writer", "error pulses");
            if ({u_writer.expect_kind, u_writer.header_skip, u_writer.record_row, u_writer.record_total,
                 u_writer.record_slot, u_writer.record_frame, u_writer.record_column, u_writer.record_after,
                 u_writer.row_relative, u_writer.row_absolute, u_writer.row_word, u_writer.rows_started}
                !== {u_writer_free.expect_kind, u_writer_free.header_skip, u_writer_free.record_row,
                     u_writer_free.record_total, u_writer_free.record_slot, u_writer_free.record_frame,
                     u_writer_free.record_column, u_writer_free.record_after, u_writer_free.row_relative,
                     u_writer_free.row_absolute, u_writer_free.row_word, u_writer_free.rows_started})
                miss("strip writer", "stream position");
            if (write_valid && {u_writer.write_row_end, u_writer.write_flag, u_writer.write_tile_end}
                               !== {u_writer_free.write_row_end, u_writer_free.write_flag,
                                    u_writer_free.write_tile_end})
                miss("strip writer", "buffer write flags");

            // window fetcher
            if ({unit_done, fetch_busy, row_start, row_end, tile_row}
                !== {free_unit_done, free_fetch_busy, free_row_start, free_row_end, free_tile_row})
                miss("window fetcher", "row control");
            if (sample_read !== free_sample_read)
                miss("window fetcher", "sample_read");
            for (int k = 0; k < 8; k++) begin
                if (sample_read[k] && sample_address[8*k +: 8] !== free_sample_address[8*k +: 8])
                    miss("window fetcher", $sformatf("sample_address of macro %0d", k));
            end
            if (record_read !== free_record_read)
                miss("window fetcher", "record_read");
            if (record_read && record_address !== free_record_address)
                miss("window fetcher", "record_address");
            if ({win_valid, win_first, win_last, win_unit_last}
                !== {free_win_valid, free_win_first, free_win_last, free_win_unit_last})
                miss("window fetcher", "window row flags");
            if (win_valid && {win_frame, win_row, win_sample, win_colour, win_fx, win_fy, win_ax, win_ay, win_terms}
                             !== {free_win_frame, free_win_row, free_win_sample, free_win_colour, free_win_fx,
                                  free_win_fy, free_win_ax, free_win_ay, free_win_terms})
                miss("window fetcher", "window row");

            // kernel unit and accumulator
            if ({acc_ready, result_valid, result_last} !== {free_acc_ready, free_result_valid, free_result_last})
                miss("kernel unit and accumulator", "ready and valid");
            if (result_valid && result_data !== free_result_data)
                miss("kernel unit and accumulator", "pixel record");
        end
    end

    // ==============================================================
    // Registered enables
    // ==============================================================

    // The writer and fetcher enables are registers set a cycle ahead. Each
    // must be high in every cycle in which a term of its unit's same-cycle
    // enable is high, in reset as well, so that it opens at least as often.
    logic writer_terms;
    logic fetch_terms;

    assign writer_terms = gates_held || word_pop || write_valid || unit_start || unit_done || row_start
                          || order_error || header_error || framing_error;
    assign fetch_terms  = gates_held || fetch_busy || unit_start || unit_done || win_valid || write_valid;

    function automatic void enable_miss(string unit);
        misses++;
        $display("MISS gate %s: registered enable low in a cycle of its same-cycle terms at %0t in %m", unit, $time);
        $error("registered enable of the %s gate is low where its same-cycle terms are high", unit);
    endfunction

    always @(negedge merge_clk) begin
        if (armed && !scan_en) begin
            if (writer_terms !== 1'b0 && writer_enable !== 1'b1)
                enable_miss("strip writer");
            if (fetch_terms !== 1'b0 && fetch_enable !== 1'b1)
                enable_miss("window fetcher");
        end
    end

    // ==============================================================
    // Gate activity
    // ==============================================================

    // Edges are counted from the end of the first reset. The lane clock
    // is itself gated in the top, so the merge clock of the top is
    // counted as well.
    longint merge_edges    = 0;
    longint lane_edges     = 0;
    longint writer_edges   = 0;
    longint fetch_edges    = 0;
    longint datapath_edges = 0;
    logic   counting       = 1'b0;

    always @(posedge merge_clk) begin
        counting <= armed && reset_n;
    end

    always @(posedge mfsr.merge_clk) begin
        if (counting) merge_edges++;
    end

    always @(posedge merge_clk) begin
        if (counting) lane_edges++;
    end

    always @(posedge writer_clk) begin
        if (counting) writer_edges++;
    end

    always @(posedge fetch_clk) begin
        if (counting) fetch_edges++;
    end

    always @(posedge datapath_clk) begin
        if (counting) datapath_edges++;
    end

    // ==============================================================
    // SRAM clock gates
    // ==============================================================

    // Index 8 is the record SRAM
    logic [8:0] sram_clk;
    logic [8:0] sram_ce;
    logic [8:0] sram_we;

    for (genvar k = 0; k < 8; k++) begin : g_sample_pins
        assign sram_clk[k] = u_memory.g_sample[k].u_sram.clk;
        assign sram_ce[k]  = u_memory.g_sample[k].u_sram.ce;
        assign sram_we[k]  = u_memory.g_sample[k].u_sram.we;
    end

    assign sram_clk[8] = u_memory.u_record_sram.clk;
    assign sram_ce[8]  = u_memory.u_record_sram.ce;
    assign sram_we[8]  = u_memory.u_record_sram.we;

    longint sram_edges  [9] = '{default: 0};
    longint sram_writes [9] = '{default: 0};
    int     sram_misses [9] = '{default: 0};

    function automatic string sram_name(int k);
        return k < 8 ? $sformatf("g_sample[%0d]", k) : "u_record_clock_gate";
    endfunction

    // Only the first miss of each SRAM is shown, so that a run with a
    // raised error limit goes on to its counts.
    function automatic void sram_miss(int k, string text);
        sram_misses[k]++;
        if (sram_misses[k] == 1) begin
            $display("MISS gate sram %s: %s at %0t in %m", sram_name(k), text, $time);
            $error("clock gate of SRAM %s does not follow the macro's ce", sram_name(k));
        end
    endfunction

    // Edges at a macro's clock pin are counted as they come and held, in
    // the middle of the next lane cycle, to ce as it stood before the edge.
    // The first lane cycle has no ce before it and is not checked.
    for (genvar k = 0; k < 9; k++) begin : g_sram
        int unsigned seen      = 0;
        int unsigned checked   = 0;
        logic        sampled   = 1'b0;
        logic        due       = 1'b0;
        logic        due_write = 1'b0;

        always @(posedge sram_clk[k]) begin
            seen++;
            if (counting) sram_edges[k]++;
        end

        always @(negedge merge_clk) begin
            if (sampled && armed && reset_n && !scan_en) begin
                if (due === 1'b1 && seen - checked != 1)
                    sram_miss(k, $sformatf("%0d clock edges while ce was high", seen - checked));
                else if (due !== 1'b1 && seen != checked)
                    sram_miss(k, $sformatf("clock edge while ce was %b", due));
                else if (counting && due === 1'b1 && due_write === 1'b1)
                    sram_writes[k]++;
            end
            checked   = seen;
            sampled   = 1'b1;
            due       = sram_ce[k];
            due_write = sram_we[k];
        end
    end

    function automatic real share(longint part, longint whole);
        return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
    endfunction

    function automatic string count_list(longint counts [9]);
        string line = "";
        for (int k = 0; k < 9; k++) line = {line, $sformatf(" %0d", counts[k])};
        return line;
    endfunction

    function automatic string sample_shares();
        string line = "";
        for (int k = 0; k < 8; k++) line = {line, $sformatf(" %.1f%%", share(sram_edges[k], lane_edges))};
        return line;
    endfunction

    function automatic longint sram_sum();
        longint sum = 0;
        for (int k = 0; k < 9; k++) sum += sram_edges[k];
        return sum;
    endfunction

    function automatic void sram_miss_totals();
        for (int k = 0; k < 9; k++) begin
            if (sram_misses[k] > 1)
                $display("MISS gate sram %s: %0d cycles missed in all in %m", sram_name(k), sram_misses[k]);
        end
    endfunction

    final begin
        sram_miss_totals();

        if ($test$plusargs("gate_report")) begin
            $display("GATES %m merge %0d lane %0d writer %0d fetch %0d datapath %0d", merge_edges, lane_edges,
                     writer_edges, fetch_edges, datapath_edges);
            $display("GATES %m lane %.1f%% of merge cycles; writer %.1f%%, fetch %.1f%%, datapath %.1f%% of lane cycles",
                     share(lane_edges, merge_edges), share(writer_edges, lane_edges),
                     share(fetch_edges, lane_edges), share(datapath_edges, lane_edges));
            $display("GATES %m sram edges%s writes%s", count_list(sram_edges), count_list(sram_writes));
            $display("GATES %m sram samples%s, record %.1f%%, mean %.1f%% of lane cycles", sample_shares(),
                     share(sram_edges[8], lane_edges), share(sram_sum(), 9 * lane_edges));
        end
    end

endmodule

bind mfsr_lane mfsr_gate_check u_gate_check (.*);
