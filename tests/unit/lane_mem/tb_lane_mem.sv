// ------------------------------------------------------------------
// tb_lane_mem.sv : strip writer and window fetcher testbench
// ------------------------------------------------------------------

module tb_lane_mem;

    localparam int X0     = 64;
    localparam int Y0     = 40;
    localparam int Y0_B   = Y0 + ROWS;
    localparam int ROWS   = 12;
    localparam int PHASE  = 1;
    localparam int CFA    = 2;
    localparam int PIXELS = ROWS * 256;

    logic        clk;
    logic        rst_n = 1'b0;
    int unsigned seed  = 1;

    initial begin
        clk = 1'b0;
        forever #1 clk = !clk;
    end

    // ==============================================================
    // Reference
    // ==============================================================

    function automatic int sample_of(int f, int x, int y);
        return (f * 1103 + x * 131 + y * 977 + x * y * 7) & 32'hfff;
    endfunction

    function automatic logic [63:0] record_of(int f, int tile_y, int tile_x);
        int unsigned h1;
        int unsigned h2;
        logic [10:0] dx;
        logic [8:0]  dy;
        h1 = (f * 1000003 + tile_y * 7919 + tile_x * 104729 + 12345) * 32'd2654435761;
        h2 = (h1 ^ (h1 >> 13)) * 32'd2246822519;
        dx = 11'($signed(int'(h1 % 1200)) - 600);
        dy = 9'($signed(int'(h2 % 100)) - 40);
        return {6'd0, 8'(h2 >> 8), 10'(h1 >> 3), 10'(h2 >> 18), 10'(h1 >> 20), dy, dx};
    endfunction

    function automatic int floor_div32(int v);
        return v >>> 5;
    endfunction

    function automatic int colour_of(int x, int y);
        int cx;
        int cy;
        int table_value [4][4];
        table_value = '{'{0, 1, 1, 2}, '{1, 0, 2, 1}, '{1, 2, 0, 1}, '{2, 1, 1, 0}};
        cx = (x ^ (PHASE & 1)) & 1;
        cy = (y ^ (PHASE >> 1)) & 1;
        return table_value[CFA][2 * cy + cx];
    endfunction

    // ==============================================================
    // Input stream
    // ==============================================================

    logic [66:0] stream [$];
    logic        bad_input;

    function automatic void push_word(int kind, logic last, logic [63:0] data);
        stream.push_back({2'(kind), last, data});
    endfunction

    function automatic void push_header(int rows, int y0);
        push_word(0, 1'b0, {28'd0, 2'(PHASE), 10'(rows), 12'(y0), 12'(X0)});
        for (int k = 0; k < 3; k++) push_word(0, 1'b0, 64'd0);
    endfunction

    function automatic void push_records(int tile_row);
        for (int f = 0; f < 4; f++) begin
            for (int q = 0; q < 10; q++) begin
                push_word(1, 1'b0, record_of(f, tile_row, X0 / 32 - 1 + q));
            end
        end
    endfunction

    // The second unit follows the first unit's last input row at once,
    // so its header waits in the writer while the first unit finishes.
    function automatic void push_unit(int y0, bit faults);
        int tile_first;
        int tile_last;
        int next_record;
        int after_row;
        tile_first = (y0 - 16) >>> 5;
        tile_last  = ((y0 + ROWS - 17) >>> 5) + 1;
        push_header(ROWS, y0);
        push_records(tile_first);
        push_records(tile_first + 1);
        next_record = tile_first + 2;
        for (int y = y0 - 3; y <= y0 + ROWS + 2; y++) begin
            for (int f = 0; f < 4; f++) begin
                for (int w = 0; w < 64; w++) begin
                    logic [63:0] data;
                    data = 64'd0;
                    for (int m = 0; m < 5; m++) begin
                        data[12*m +: 12] = 12'(sample_of(f, X0 - 32 + 5 * w + m, y));
                    end
                    if (faults && bad_input && y == y0 + 1 && f == 2 && w == 20) begin
                        data[12] = !data[12];
                    end
                    push_word(2, f == 3 && w == 63, data);
                    if (faults && y == y0 + 2 && f == 1 && w == 7) begin
                        push_word(1, 1'b0, 64'd0);
                    end
                    if (faults && y == y0 + 4 && f == 2 && w == 30) begin
                        push_header(ROWS, Y0_B);
                    end
                end
            end
            after_row = 32 * (next_record - 1) > y0 - 3 ? 32 * (next_record - 1) : y0 - 3;
            if (next_record <= tile_last && y == after_row) begin
                push_records(next_record);
                next_record++;
            end
        end
    endfunction

    // illegal header, the first unit with a misplaced record and a
    // header inside its input, then the second unit
    initial begin
        bad_input = $test$plusargs("bad_input");
        push_header(4, Y0);
        push_unit(Y0, 1'b1);
        push_unit(Y0_B, 1'b0);
    end

    // ==============================================================
    // Design under test
    // ==============================================================

    logic         word_valid;
    logic [66:0]  word;
    logic         word_pop;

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

    mfsr_strip_writer u_writer (
        .clk (clk), .rst_n (rst_n),
        .word_valid (word_valid), .word_kind (word[66:65]), .word_last (word[64]),
        .word_data (word[63:0]), .word_pop (word_pop), .cfg_cfa (2'(CFA)),
        .unit_start (unit_start), .unit_open (unit_open), .unit_y0 (unit_y0),
        .unit_rows (unit_rows), .unit_phase (unit_phase), .unit_cfa (unit_cfa),
        .unit_done (unit_done), .row_start (row_start), .tile_row (tile_row),
        .write_valid (write_valid), .write_record (write_record), .write_sram (write_sram),
        .write_address (write_address), .write_data (write_data), .write_done (write_done),
        .row_complete (row_complete), .record_rows (record_rows),
        .order_error (order_error), .header_error (header_error), .framing_error (framing_error)
    );

    mfsr_strip_memory u_memory (
        .clk (clk), .test_enable (1'b0),
        .sample_read (sample_read), .sample_address (sample_address),
        .record_read (record_read), .record_address (record_address),
        .sample_rdata (sample_rdata), .record_rdata (record_rdata),
        .write_valid (write_valid), .write_record (write_record), .write_sram (write_sram),
        .write_address (write_address), .write_data (write_data), .write_done (write_done)
    );

    mfsr_window_fetch u_fetch (
        .clk (clk), .rst_n (rst_n),
        .unit_start (unit_start), .unit_y0 (unit_y0), .unit_rows (unit_rows),
        .unit_phase (unit_phase), .unit_cfa (unit_cfa), .unit_done (unit_done),
        .busy (fetch_busy), .row_complete (row_complete), .record_rows (record_rows),
        .row_start (row_start), .row_end (row_end), .tile_row (tile_row),
        .sample_read (sample_read), .sample_address (sample_address),
        .record_read (record_read), .record_address (record_address),
        .sample_rdata (sample_rdata), .record_rdata (record_rdata),
        .acc_ready (acc_ready), .win_valid (win_valid), .win_frame (win_frame),
        .win_row (win_row), .win_first (win_first), .win_last (win_last),
        .win_unit_last (win_unit_last), .win_sample (win_sample), .win_colour (win_colour),
        .win_fx (win_fx), .win_fy (win_fy), .win_ax (win_ax), .win_ay (win_ay),
        .win_terms (win_terms)
    );

    // ==============================================================
    // Drivers
    // ==============================================================

    // Words come with random gaps, and acc_ready falls only after a
    // pixel start, as the accumulator's does.
    int pending;

    assign acc_ready = pending < 3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            pending    <= 0;
        end else begin
            if ((!word_valid || word_pop) && stream.size() != 0 && $urandom_range(3) != 0) begin
                word_valid <= 1'b1;
                word       <= stream.pop_front();
            end else if (word_pop) begin
                word_valid <= 1'b0;
            end
            pending <= pending + (win_valid && win_first ? 1 : 0)
                       - (pending != 0 && $urandom_range(15) == 0 ? 1 : 0);
        end
    end

    // ==============================================================
    // Checker
    // ==============================================================

    int checked;
    int errors;
    int orders;
    int headers;
    int framings;
    int cycle;
    int last_row_end;
    int turnaround_max;
    int header_holds;
    int units_done;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            orders   <= orders + int'(order_error);
            headers  <= headers + int'(header_error);
            framings <= framings + int'(framing_error);
            header_holds <= header_holds + int'(word_valid && word[66:65] == 2'd0 && !word_pop);
            units_done   <= units_done + int'(unit_done);
        end
        if (rst_n && win_valid) begin
            int pixel;
            int unit;
            int f;
            int j;
            int x;
            int y;
            int ix;
            int iy;
            int dx;
            int dy;
            int kl;
            int kt;
            logic [63:0]  motion_record;
            logic [35:0]  sample;
            logic [5:0]   colour;
            logic [151:0] terms;
            pixel = (checked / 12) % PIXELS;
            unit  = checked / (12 * PIXELS);
            f     = (checked % 12) / 3;
            j     = checked % 3;
            x     = X0 + pixel % 256;
            y     = (unit == 0 ? Y0 : Y0_B) + pixel / 256;
            motion_record = record_of(f, floor_div32(y), floor_div32(x));
            dx = int'($signed(motion_record[10:0]));
            dy = int'($signed(motion_record[19:11]));
            dx = dx < -496 ? -496 : dx > 511 ? 511 : dx;
            dy = dy < -32 ? -32 : dy > 47 ? 47 : dy;
            ix = dx >>> 4;
            iy = dy >>> 4;
            for (int i = 0; i < 3; i++) begin
                sample[12*i +: 12] = 12'(sample_of(f, x + ix + i - 1, y + iy + j - 1));
                colour[2*i +: 2]   = 2'(colour_of(x + ix + i - 1, y + iy + j - 1));
            end
            kl = floor_div32(x - 16);
            kt = floor_div32(y - 16);
            terms = {record_of(f, kt + 1, kl + 1)[57:20], record_of(f, kt + 1, kl)[57:20],
                     record_of(f, kt, kl + 1)[57:20], record_of(f, kt, kl)[57:20]};
            if (win_frame != 2'(f) || win_row != 2'(j) || win_first != (f == 0 && j == 0)
                || win_last != (f == 3 && j == 2)
                || win_unit_last != (f == 3 && j == 2 && pixel == PIXELS - 1)
                || win_sample != sample || win_colour != colour
                || win_fx != 4'(dx & 15) || win_fy != 4'(dy & 15)
                || win_ax != 6'(2 * ((x - 16) - 32 * kl) + 1)
                || win_ay != 6'(2 * ((y - 16) - 32 * kt) + 1)
                || win_terms != terms) begin
                if (errors < 5) begin
                    $display("mismatch at pixel %0d (x %0d, y %0d) frame %0d row %0d: sample %h/%h colour %h/%h fx %0d/%0d fy %0d/%0d",
                             pixel, x, y, f, j, win_sample, sample, win_colour, colour,
                             win_fx, dx & 15, win_fy, dy & 15);
                end
                errors <= errors + 1;
            end
            if (win_first && pixel % 256 == 0 && pixel != 0) begin
                if (cycle - last_row_end > turnaround_max) begin
                    turnaround_max <= cycle - last_row_end;
                end
            end
            if (win_last && pixel % 256 == 255) begin
                last_row_end <= cycle;
            end
            checked <= checked + 1;
        end
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        checked        = 0;
        errors         = 0;
        orders         = 0;
        headers        = 0;
        framings       = 0;
        cycle          = 0;
        turnaround_max = 0;
        header_holds   = 0;
        units_done     = 0;
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        fork
            begin
                wait (units_done == 2);
                repeat (4) @(posedge clk);
            end
            begin
                repeat (400000) @(posedge clk);
                $display("timeout after %0d window rows", checked);
            end
        join_any
        $display("window rows %0d of %0d, mismatches %0d, order errors %0d, header errors %0d, framing errors %0d, longest turnaround %0d cycles, header held %0d cycles",
                 checked, 2 * PIXELS * 12, errors, orders, headers, framings, turnaround_max, header_holds);
        if (checked != 2 * PIXELS * 12 || errors != 0 || orders != 2 || headers != 1 || framings != 0
            || header_holds == 0) begin
            $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
    end

endmodule
