// ------------------------------------------------------------------
// mfsr_strip_writer.sv : input word ordering and buffer writes
// ------------------------------------------------------------------

module mfsr_strip_writer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        word_valid,
    input  logic [1:0]  word_kind,
    input  logic        word_last,
    input  logic [63:0] word_data,
    output logic        word_pop,

    input  logic [1:0]  cfg_cfa,

    output logic        unit_start,
    output logic        unit_open,
    output logic [11:0] unit_y0,
    output logic [9:0]  unit_rows,
    output logic [1:0]  unit_phase,
    output logic [1:0]  unit_cfa,
    input  logic        unit_done,
    input  logic        row_start,
    input  logic [4:0]  tile_row,

    output logic        write_valid,
    output logic        write_record,
    output logic [2:0]  write_sram,
    output logic [7:0]  write_address,
    output logic [63:0] write_data,
    input  logic        write_done,

    output logic [31:0] row_complete,
    output logic [4:0]  record_rows,

    output logic        order_error,
    output logic        header_error,
    output logic        framing_error
);

    localparam logic [1:0] KIND_HEADER  = 2'd0;
    localparam logic [1:0] KIND_RECORDS = 2'd1;
    localparam logic [1:0] KIND_SAMPLES = 2'd2;

    localparam logic [1:0] EXPECT_HEADER  = 2'd0;
    localparam logic [1:0] EXPECT_RECORDS = 2'd1;
    localparam logic [1:0] EXPECT_SAMPLES = 2'd2;
    localparam logic [1:0] EXPECT_NONE    = 2'd3;

    logic [1:0]  expect_kind;
    logic [1:0]  header_skip;

    logic [4:0]  record_row;
    logic [4:0]  record_total;
    logic [1:0]  record_slot;
    logic [1:0]  record_frame;
    logic [3:0]  record_column;
    logic [10:0] record_after;

    logic [9:0]  row_relative;
    logic [11:0] row_absolute;
    logic [7:0]  row_word;
    logic [9:0]  rows_started;

    logic        write_row_end;
    logic [4:0]  write_flag;
    logic        write_tile_end;

    // ==============================================================
    // Word decision
    // ==============================================================

    logic        hold_free;
    logic        header_word;
    logic        header_legal;
    logic        record_allowed;
    logic        sample_allowed;
    logic        take_record;
    logic        take_sample;
    logic        drop_word;
    logic        expected_last;
    logic [4:0]  header_offset;
    logic [9:0]  header_rows;

    assign hold_free   = !write_valid || write_done;
    assign header_rows = word_data[33:24];

    // Three divides a multiple of three exactly when the sum of the
    // base-4 digits does, so the check stays a short adder tree.
    logic [5:0] digit_sum;

    always_comb begin
        digit_sum = 6'd0;
        for (int k = 0; k < 5; k++) begin
            digit_sum = digit_sum + 6'(header_rows[2*k +: 2]);
        end
    end

    assign header_legal = word_data[4:0] == 5'd0
                          && header_rows >= 10'd3 && header_rows <= 10'd540
                          && (digit_sum == 6'd3 || digit_sum == 6'd6 || digit_sum == 6'd9
                              || digit_sum == 6'd12 || digit_sum == 6'd15);

    assign record_allowed = {1'b0, record_row} <= {1'b0, tile_row} + 6'd2;
    assign sample_allowed = {1'b0, row_relative} <= {1'b0, rows_started} + 11'd6;

    always_comb begin
        word_pop    = 1'b0;
        header_word = 1'b0;
        take_record = 1'b0;
        take_sample = 1'b0;
        drop_word   = 1'b0;
        if (word_valid) begin
            case (word_kind)
                // A header inside the unit's input is dropped. One after
                // the last input row waits here for the unit to close, so
                // that a sender can queue the next unit behind it.
                KIND_HEADER: begin
                    if (header_skip != 2'd0) begin
                        word_pop = 1'b1;
                    end else if (!unit_open) begin
                        word_pop    = 1'b1;
                        header_word = 1'b1;
                    end else if (expect_kind != EXPECT_NONE) begin
                        word_pop  = 1'b1;
                        drop_word = 1'b1;
                    end
                end
                KIND_RECORDS: begin
                    if (expect_kind != EXPECT_RECORDS) begin
                        word_pop  = 1'b1;
                        drop_word = 1'b1;
                    end else if (record_allowed && hold_free) begin
                        word_pop    = 1'b1;
                        take_record = 1'b1;
                    end
                end
                KIND_SAMPLES: begin
                    if (expect_kind != EXPECT_SAMPLES) begin
                        word_pop  = 1'b1;
                        drop_word = 1'b1;
                    end else if (sample_allowed && hold_free) begin
                        word_pop    = 1'b1;
                        take_sample = 1'b1;
                    end
                end
                default: begin
                    word_pop  = 1'b1;
                    drop_word = 1'b1;
                end
            endcase
        end
    end

    assign expected_last = take_sample && row_word == 8'd255;
    assign header_offset = 5'(word_data[16:12] + 5'd16);

    // ==============================================================
    // Stream position
    // ==============================================================

    logic record_row_end;
    logic sample_row_end;
    logic last_input_row;
    logic records_follow;

    assign record_row_end = take_record && record_frame == 2'd3 && record_column == 4'd9;
    assign sample_row_end = take_sample && row_word == 8'd255;
    assign last_input_row = row_relative == unit_rows + 10'd5;
    assign records_follow = record_row < record_total
                            && (record_after[10] ? row_relative == 10'd0
                                                 : row_relative == record_after[9:0]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_kind      <= EXPECT_HEADER;
            header_skip      <= 2'd0;
            unit_open        <= 1'b0;
            unit_start       <= 1'b0;
            unit_y0          <= 12'd0;
            unit_rows        <= 10'd0;
            unit_phase       <= 2'd0;
            unit_cfa         <= 2'd0;
            record_row       <= 5'd0;
            record_total     <= 5'd0;
            record_slot      <= 2'd0;
            record_frame     <= 2'd0;
            record_column    <= 4'd0;
            record_after     <= 11'd0;
            row_relative     <= 10'd0;
            row_absolute     <= 12'd0;
            row_word         <= 8'd0;
        end else begin
            unit_start <= 1'b0;

            if (word_pop && word_kind == KIND_HEADER) begin
                header_skip <= header_skip == 2'd0 ? 2'd3 : header_skip - 2'd1;
            end

            // Unit header
            if (header_word && header_legal) begin
                expect_kind      <= EXPECT_RECORDS;
                unit_open        <= 1'b1;
                unit_start       <= 1'b1;
                unit_y0          <= word_data[23:12];
                unit_rows        <= header_rows;
                unit_phase       <= word_data[35:34];
                unit_cfa         <= cfg_cfa;
                record_row       <= 5'd0;
                record_total     <= 5'(({5'd0, header_offset} + header_rows - 10'd1) >> 5) + 5'd2;
                record_slot      <= 2'd0;
                record_frame     <= 2'd0;
                record_column    <= 4'd0;
                record_after     <= 11'sd19 - 11'(header_offset);
                row_relative     <= 10'd0;
                row_absolute     <= word_data[23:12] - 12'd3;
                row_word         <= 8'd0;
            end

            if (unit_done) begin
                unit_open   <= 1'b0;
                expect_kind <= EXPECT_HEADER;
            end

            // Records
            if (take_record) begin
                record_column <= record_column == 4'd9 ? 4'd0 : record_column + 4'd1;
                if (record_column == 4'd9) begin
                    record_frame <= record_frame + 2'd1;
                end
            end
            if (record_row_end) begin
                record_row  <= record_row + 5'd1;
                record_slot <= record_slot == 2'd2 ? 2'd0 : record_slot + 2'd1;
                if (record_row >= 5'd2) begin
                    record_after <= record_after + 11'd32;
                end
                if (record_row != 5'd0) begin
                    expect_kind <= EXPECT_SAMPLES;
                end
            end

            // Samples
            if (take_sample) begin
                row_word <= row_word + 8'd1;
            end
            if (sample_row_end) begin
                row_relative <= row_relative + 10'd1;
                row_absolute <= row_absolute + 12'd1;
                if (last_input_row) begin
                    expect_kind <= EXPECT_NONE;
                end else if (records_follow) begin
                    expect_kind <= EXPECT_RECORDS;
                end
            end
        end
    end

    // ==============================================================
    // Buffer write
    // ==============================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else if (take_record || take_sample) begin
            write_valid <= 1'b1;
        end else if (write_done) begin
            write_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_record || take_sample) begin
            write_record   <= take_record;
            write_data     <= word_data;
            write_row_end  <= take_sample && row_word[5:0] == 6'd63;
            write_flag     <= {row_word[7:6], row_absolute[2:0]};
            write_tile_end <= record_row_end;
            if (take_record) begin
                write_sram    <= 3'd0;
                write_address <= {1'b0, record_frame, 5'(record_slot) * 5'd10 + 5'(record_column)};
            end else begin
                write_sram    <= {row_word[7:6], row_absolute[0]};
                write_address <= {row_absolute[2:1], row_word[5:0]};
            end
        end
    end

    // ==============================================================
    // Row and record presence
    // ==============================================================

    logic [9:0]  rows_started_next;
    logic [2:0]  released_slot;

    assign rows_started_next = rows_started + 10'd1;
    assign released_slot     = 3'(unit_y0 - 12'd5 + 12'(rows_started_next));

    always_ff @(posedge clk) begin
        if (!rst_n || unit_start) begin
            row_complete <= 32'd0;
            record_rows  <= 5'd0;
            rows_started <= 10'd0;
        end else begin
            if (row_start) begin
                rows_started <= rows_started_next;
                if (rows_started_next >= 10'd2) begin
                    for (int f = 0; f < 4; f++) begin
                        row_complete[8*f + int'(released_slot)] <= 1'b0;
                    end
                end
            end
            if (write_done && write_row_end) begin
                row_complete[write_flag] <= 1'b1;
            end
            if (write_done && write_tile_end) begin
                record_rows <= record_rows + 5'd1;
            end
        end
    end

    // ==============================================================
    // Error pulses
    // ==============================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_error   <= 1'b0;
            header_error  <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            order_error   <= drop_word;
            header_error  <= header_word && !header_legal;
            framing_error <= word_pop && !drop_word && (word_last != expected_last);
        end
    end

endmodule
