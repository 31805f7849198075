// ------------------------------------------------------------------
// mfsr_window_fetch.sv : window rows and kernel terms per pixel
// ------------------------------------------------------------------

module mfsr_window_fetch (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         unit_start,
    input  logic [11:0]  unit_y0,
    input  logic [9:0]   unit_rows,
    input  logic [1:0]   unit_phase,
    input  logic [1:0]   unit_cfa,
    output logic         unit_done,
    output logic         busy,

    input  logic [31:0]  row_complete,
    input  logic [4:0]   record_rows,
    output logic         row_start,
    output logic         row_end,
    output logic [4:0]   tile_row,

    output logic [7:0]   sample_read,
    output logic [63:0]  sample_address,
    output logic         record_read,
    output logic [6:0]   record_address,
    input  logic [511:0] sample_rdata,
    input  logic [57:0]  record_rdata,

    input  logic         acc_ready,
    output logic         win_valid,
    output logic [1:0]   win_frame,
    output logic [1:0]   win_row,
    output logic         win_first,
    output logic         win_last,
    output logic         win_unit_last,
    output logic [35:0]  win_sample,
    output logic [5:0]   win_colour,
    output logic [3:0]   win_fx,
    output logic [3:0]   win_fy,
    output logic [5:0]   win_ax,
    output logic [5:0]   win_ay,
    output logic [151:0] win_terms
);

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_WAIT = 2'd1;
    localparam logic [1:0] STATE_LOAD = 2'd2;
    localparam logic [1:0] STATE_RUN  = 2'd3;

    localparam logic [1:0] MODE_HOLD  = 2'd0;
    localparam logic [1:0] MODE_SHIFT = 2'd1;
    localparam logic [1:0] MODE_FULL  = 2'd2;

    // ix floor-divided by five, as {quotient[3:0], remainder[2:0]}. For
    // ix from -31 to 31 the quotient is (13 ix + 6) >> 6.
    function automatic logic [6:0] divide_five(input logic [5:0] ix);
        logic [3:0] quotient;
        quotient = 4'(({{4{ix[5]}}, ix} * 10'd13 + 10'd6) >> 6);
        return {quotient, 3'(ix[2:0] - 3'(quotient * 4'd5))};
    endfunction

    // Motion fields are kept as {ix div 5[3:0], ix mod 5[2:0], ix[5:0],
    // fx[3:0], iy[2:0], fy[3:0]}.
    function automatic logic [23:0] clamp_motion(input logic [19:0] offset);
        logic signed [10:0] dx;
        logic signed [8:0]  dy;
        logic [9:0]         dx_clamped;
        logic [6:0]         dy_clamped;
        logic [6:0]         ix_split;
        dx = offset[10:0];
        dy = offset[19:11];
        // The division runs on the offset as it comes, beside the clamp,
        // and the clamps take their own splits (-31 = 5 x -7 + 4, 31 =
        // 5 x 6 + 1).
        ix_split = divide_five(dx[9:4]);
        if (dx < -11'sd496) begin
            dx_clamped = 10'h210;
            ix_split   = {4'h9, 3'd4};
        end else if (dx > 11'sd511) begin
            dx_clamped = 10'h1ff;
            ix_split   = {4'd6, 3'd1};
        end else begin
            dx_clamped = dx[9:0];
        end
        if (dy < -9'sd32)
            dy_clamped = 7'h60;
        else if (dy > 9'sd47)
            dy_clamped = 7'h2f;
        else
            dy_clamped = dy[6:0];
        return {ix_split, dx_clamped, dy_clamped};
    endfunction

    function automatic logic [1:0] cfa_colour(input logic [1:0] pattern, input logic cy, input logic cx);
        logic [7:0] table_row;
        case (pattern)
            2'd0:    table_row = {2'd2, 2'd1, 2'd1, 2'd0};
            2'd1:    table_row = {2'd1, 2'd2, 2'd0, 2'd1};
            2'd2:    table_row = {2'd1, 2'd0, 2'd2, 2'd1};
            default: table_row = {2'd0, 2'd1, 2'd1, 2'd2};
        endcase
        return table_row[2*{cy, cx} +: 2];
    endfunction

    // ==============================================================
    // Row control
    // ==============================================================

    logic [1:0]   state;
    logic [9:0]   row;
    logic [11:0]  row_y;
    logic [1:0]   top_slot;
    logic [1:0]   bottom_slot;
    logic         motion_bottom;
    logic         cache_ready;

    logic         issuing;
    logic [3:0]   phase;
    logic [1:0]   issue_frame;
    logic [1:0]   issue_row;
    logic [7:0]   column;
    logic [8:0]   next_column;
    logic         pixel_start;
    logic         pixel_end;
    logic         unit_end;

    logic [5:0]   plan_quotient;
    logic [2:0]   plan_modulo;
    logic [3:0]   plan_right;
    logic [3:0]   plan_start;
    logic [3:0]   plan_decide;
    logic [3:0]   shadow_ready;
    logic [3:0]   sequence_active;

    logic         record_go;
    logic         record_to_next;
    logic [4:0]   record_count;
    logic [4:0]   record_total;
    logic [4:0]   record_landed;
    logic [3:0]   next_index;
    logic         next_ready;
    logic         record_write;
    logic         record_write_next;
    logic [1:0]   record_write_frame;
    logic [1:0]   record_write_entry;

    logic [11:0]  next_row_y;
    logic [2:0]   wait_slot;
    logic         rows_present;
    logic         records_present;
    logic         record_reads_done;

    assign next_row_y      = row_y + 12'd1;
    assign wait_slot       = 3'(row_y + 12'd4);
    assign records_present = record_rows >= tile_row + 5'd2;
    assign unit_end        = row_end && row == unit_rows - 10'd1;
    assign busy            = state != STATE_IDLE;
    assign bottom_slot     = top_slot == 2'd2 ? 2'd0 : top_slot + 2'd1;

    always_comb begin
        rows_present = 1'b1;
        for (int f = 0; f < 4; f++) begin
            for (int s = 0; s < 8; s++) begin
                if (3'(s) != wait_slot && !row_complete[8*f + s]) begin
                    rows_present = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= STATE_IDLE;
            row            <= 10'd0;
            row_y          <= 12'd0;
            tile_row       <= 5'd0;
            top_slot       <= 2'd0;
            motion_bottom  <= 1'b0;
            row_start      <= 1'b0;
            unit_done      <= 1'b0;
        end else begin
            row_start <= 1'b0;
            unit_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (unit_start) begin
                        state          <= STATE_WAIT;
                        row            <= 10'd0;
                        row_y          <= unit_y0;
                        tile_row       <= 5'd0;
                        top_slot       <= 2'd0;
                        motion_bottom  <= 5'(unit_y0[4:0] + 5'd16) >= 5'd16;
                        row_start      <= 1'b1;
                    end
                end
                STATE_WAIT: begin
                    if (rows_present && records_present) begin
                        state <= STATE_LOAD;
                    end
                end
                STATE_LOAD: begin
                    if (record_reads_done && cache_ready) begin
                        state <= STATE_RUN;
                    end
                end
                default: begin
                    if (unit_end) begin
                        state     <= STATE_IDLE;
                        unit_done <= 1'b1;
                    end else if (row_end) begin
                        state         <= STATE_WAIT;
                        row           <= row + 10'd1;
                        row_y         <= next_row_y;
                        motion_bottom <= 5'(next_row_y[4:0] + 5'd16) >= 5'd16;
                        row_start     <= 1'b1;
                        if (5'(next_row_y[4:0] + 5'd16) == 5'd0) begin
                            tile_row       <= tile_row + 5'd1;
                            top_slot       <= bottom_slot;
                        end
                    end
                end
            endcase
        end
    end

    // ==============================================================
    // Record reads
    // ==============================================================

    // A row loads its four records a frame, the motion records of
    // column 1 first so that the window plan can start early. Inside
    // a row, the next record column is read into a side buffer at
    // each tile column and taken over at the next interpolation edge.

    logic [57:0]  record_raw;
    logic         raw_valid;
    logic         raw_next;
    logic [1:0]   raw_frame;
    logic [1:0]   raw_entry;
    logic         read_next;
    logic [1:0]   read_frame;
    logic [1:0]   read_entry;
    logic         fetch_valid;
    logic         fetch_next;
    logic [1:0]   fetch_frame;
    logic [1:0]   fetch_entry;

    logic [1:0]   issue_record_frame;
    logic [1:0]   issue_record_entry;
    logic [1:0]   issue_record_slot;
    logic [3:0]   issue_record_column;

    assign record_reads_done = !record_go && record_count == record_total;

    always_comb begin
        issue_record_frame = record_count[1:0];
        if (record_to_next) begin
            issue_record_entry  = {record_count[2], 1'b1};
            issue_record_column = next_index;
        end else begin
            issue_record_entry  = record_count[3:2] ^ {motion_bottom, 1'b1};
            issue_record_column = {3'd0, issue_record_entry[0]};
        end
        issue_record_slot = issue_record_entry[1] ? bottom_slot : top_slot;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_go      <= 1'b0;
            record_to_next <= 1'b0;
            record_count   <= 5'd0;
            record_total   <= 5'd0;
            record_read    <= 1'b0;
            fetch_valid    <= 1'b0;
            raw_valid      <= 1'b0;
        end else begin
            record_go <= 1'b0;
            if (state == STATE_WAIT && rows_present && records_present) begin
                record_go      <= 1'b1;
                record_to_next <= 1'b0;
                record_total   <= 5'd16;
            end else if (pixel_start && next_column[4:0] == 5'd0 && next_column <= 9'd224) begin
                record_go      <= 1'b1;
                record_to_next <= 1'b1;
                record_total   <= 5'd8;
            end

            if (record_go) begin
                record_count <= 5'd0;
                record_read  <= 1'b0;
            end else if (record_count != record_total) begin
                record_count   <= record_count + 5'd1;
                record_read    <= 1'b1;
                record_address <= {issue_record_frame,
                                   5'(5'(issue_record_slot) * 5'd10 + 5'(issue_record_column))};
                read_next      <= record_to_next;
                read_frame     <= issue_record_frame;
                read_entry     <= issue_record_entry;
            end else begin
                record_read <= 1'b0;
            end

            fetch_valid <= record_read;
            raw_valid   <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_next  <= read_next;
        fetch_frame <= read_frame;
        fetch_entry <= read_entry;
        if (fetch_valid) begin
            record_raw <= record_rdata;
            raw_next   <= fetch_next;
            raw_frame  <= fetch_frame;
            raw_entry  <= fetch_entry;
        end
    end

    assign record_write       = raw_valid;
    assign record_write_next  = raw_next;
    assign record_write_frame = raw_frame;
    assign record_write_entry = raw_entry;

    // ==============================================================
    // Record cache
    // ==============================================================

    // Entries 0 to 3 are (kt, kl), (kt, kl+1), (kt+1, kl), (kt+1, kl+1).
    // Motion entries 0 and 1 are columns kl and kl+1 of the motion row.

    logic [37:0] terms       [4][4];
    logic [23:0] motion      [4][2];
    logic [37:0] next_terms  [4][2];
    logic [23:0] next_motion [4];
    logic        rotate;

    assign rotate = pixel_start && next_column[4:0] == 5'd16;

    always_ff @(posedge clk) begin
        if (rotate) begin
            for (int f = 0; f < 4; f++) begin
                terms[f][0]  <= terms[f][1];
                terms[f][1]  <= next_terms[f][0];
                terms[f][2]  <= terms[f][3];
                terms[f][3]  <= next_terms[f][1];
                motion[f][0] <= motion[f][1];
                motion[f][1] <= next_motion[f];
            end
        end
        if (record_write) begin
            if (record_write_next) begin
                next_terms[record_write_frame][record_write_entry[1]] <= record_raw[57:20];
                if (record_write_entry[1] == motion_bottom) begin
                    next_motion[record_write_frame] <= clamp_motion(record_raw[19:0]);
                end
            end else begin
                terms[record_write_frame][record_write_entry] <= record_raw[57:20];
                if (record_write_entry[1] == motion_bottom) begin
                    motion[record_write_frame][record_write_entry[0]] <= clamp_motion(record_raw[19:0]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || record_go) begin
            record_landed <= 5'd0;
        end else if (record_write) begin
            record_landed <= record_landed + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || state == STATE_WAIT) begin
            cache_ready <= 1'b0;
            next_ready  <= 1'b0;
            next_index  <= 4'd0;
        end else begin
            if (record_write && !record_write_next && record_landed == 5'd15) begin
                cache_ready <= 1'b1;
            end
            if (rotate) begin
                next_ready <= 1'b0;
            end else if (record_write && record_write_next && record_landed == 5'd7) begin
                next_ready <= 1'b1;
            end
            if (pixel_start && next_column[4:0] == 5'd0) begin
                next_index <= 4'(next_column[7:5]) + 4'd2;
            end
        end
    end

    // ==============================================================
    // Window plan
    // ==============================================================

    // Each frame plans its next window in the cycle after its first
    // window row, so that its reads follow its own window rows and land
    // long before its window is taken again. Stage 0 takes the motion
    // from the cache and divides the buffer column by five, stage 1
    // chooses hold, shift or full fetch. A row start plans every frame at
    // once, in full, as soon as the motion records have landed.

    // The word is v div 5 for the buffer column v = c + ix + 31 of column
    // c. The quotient and remainder of c + 31 by five step with each
    // pixel, and the cache holds those of ix, so that stage 0 only adds.

    logic [23:0] chosen_motion   [4];
    logic [3:0]  chosen_sum      [4];
    logic        chosen_carry    [4];
    logic [16:0] stage_motion    [4];
    logic [5:0]  stage_word      [4];
    logic [2:0]  stage_offset    [4];
    logic [1:0]  stage_mode      [4];
    logic [5:0]  plan_word       [4];
    logic [2:0]  plan_offset     [4];
    logic [16:0] plan_motion     [4];
    logic [2:0]  plan_slot       [4];
    logic [1:0]  plan_mode       [4];

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            chosen_motion[f]   = plan_right[f] ? motion[f][1] : motion[f][0];
            chosen_sum[f]      = {1'b0, plan_modulo} + {1'b0, chosen_motion[f][19:17]};
            chosen_carry[f]    = chosen_sum[f] >= 4'd5;
            if (state == STATE_LOAD || stage_motion[f][6:4] != plan_motion[f][6:4])
                stage_mode[f] = MODE_FULL;
            else if (stage_word[f] == plan_word[f])
                stage_mode[f] = MODE_HOLD;
            else if (stage_word[f] == plan_word[f] + 6'd1)
                stage_mode[f] = MODE_SHIFT;
            else
                stage_mode[f] = MODE_FULL;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || state == STATE_WAIT) begin
            plan_start    <= 4'd0;
            plan_decide   <= 4'd0;
            plan_quotient <= 6'd6;
            plan_modulo   <= 3'd1;
            plan_right    <= 4'hf;
        end else begin
            plan_decide <= plan_start;
            for (int f = 0; f < 4; f++) begin
                plan_start[f] <= (state == STATE_LOAD && record_write && record_landed == 5'd3)
                                 || (issuing && phase == 4'(3 * f) && column != 8'd255);
            end
            // Motion entry 1 serves columns 0 to 16 of each 32, column 16
            // being planned before the cache turns over. Each frame has its
            // own copy of the choice, which keeps the fan-out off stage 0.
            if (issuing && phase == 4'd0) begin
                plan_quotient <= plan_modulo == 3'd4 ? plan_quotient + 6'd1 : plan_quotient;
                plan_modulo   <= plan_modulo == 3'd4 ? 3'd0 : plan_modulo + 3'd1;
                plan_right    <= {4{5'(column[4:0] + 5'd1) <= 5'd16}};
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int f = 0; f < 4; f++) begin
            if (plan_start[f]) begin
                stage_motion[f] <= chosen_motion[f][16:0];
                stage_word[f]   <= plan_quotient + {{2{chosen_motion[f][23]}}, chosen_motion[f][23:20]}
                                   + {5'd0, chosen_carry[f]};
                stage_offset[f] <= 3'(chosen_carry[f] ? chosen_sum[f] - 4'd5 : chosen_sum[f]);
            end
            if (plan_decide[f]) begin
                plan_word[f]   <= stage_word[f];
                plan_mode[f]   <= stage_mode[f];
                plan_offset[f] <= stage_offset[f];
                plan_motion[f] <= stage_motion[f];
                plan_slot[f]   <= 3'(row_y + {{9{stage_motion[f][6]}}, stage_motion[f][6:4]} - 12'd1);
            end
        end
    end

    // ==============================================================
    // Shadow fill
    // ==============================================================

    // Rows j = -1 and +1 of a frame sit in one macro of its pair (the
    // near one) and row 0 in the other, so a full fetch takes four
    // cycles and a shift two. The plan's timing keeps these reads out of
    // the frame's own issue cycles, so they need no guard.

    logic [3:0][2:0][119:0] window;
    logic [3:0][2:0][119:0] shadow;
    logic [1:0]   sequence_step [4];
    logic [3:0]   sequence_end;

    logic [7:0]   request_valid;
    logic [7:0]   request_address [8];
    logic [1:0]   request_row     [8];
    logic         request_word    [8];
    logic         request_final   [8];

    logic [7:0]   read_valid;
    logic [1:0]   read_row   [8];
    logic         read_word  [8];
    logic         read_final [8];
    logic [7:0]   land_valid;
    logic [1:0]   land_row   [8];
    logic         land_word  [8];
    logic         land_final [8];

    logic [3:0]   middle_fire;
    logic [1:0]   near_row    [4];
    logic         near_word   [4];
    logic         middle_word [4];
    logic [7:0]   near_address   [4];
    logic [7:0]   middle_address [4];

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            logic       full;
            logic [1:0] step;
            logic [1:0] near_pair;
            logic [1:0] middle_pair;

            full             = plan_mode[f] == MODE_FULL;
            step             = sequence_step[f];
            sequence_end[f]  = full ? step == 2'd3 : step == 2'd1;
            middle_fire[f]   = sequence_active[f] && (full ? !step[1] : step == 2'd0);

            near_row[f]       = full ? {step[1], 1'b0} : {step[0], 1'b0};
            near_word[f]      = full ? step[0] : 1'b1;
            middle_word[f]    = full ? step[0] : 1'b1;
            near_pair         = 2'((plan_slot[f] + {1'b0, near_row[f]}) >> 1);
            middle_pair       = 2'((plan_slot[f] + 3'd1) >> 1);
            near_address[f]   = {near_pair, plan_word[f] + {5'd0, near_word[f]}};
            middle_address[f] = {middle_pair, plan_word[f] + {5'd0, middle_word[f]}};
        end
    end

    // Macro 2f holds the even row slots of frame f, macro 2f+1 the odd.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            if (plan_slot[k/2][0] == k[0]) begin
                request_valid[k]   = sequence_active[k/2];
                request_address[k] = near_address[k/2];
                request_row[k]     = near_row[k/2];
                request_word[k]    = near_word[k/2];
                request_final[k]   = sequence_end[k/2];
            end else begin
                request_valid[k]   = middle_fire[k/2];
                request_address[k] = middle_address[k/2];
                request_row[k]     = 2'd1;
                request_word[k]    = middle_word[k/2];
                request_final[k]   = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || state == STATE_WAIT) begin
            sequence_active <= 4'd0;
            shadow_ready    <= 4'd0;
            read_valid      <= 8'd0;
            land_valid      <= 8'd0;
        end else begin
            read_valid <= request_valid;
            land_valid <= read_valid;
            for (int f = 0; f < 4; f++) begin
                if (plan_start[f]) begin
                    shadow_ready[f] <= 1'b0;
                end
                if (plan_decide[f]) begin
                    sequence_active[f] <= stage_mode[f] != MODE_HOLD;
                    shadow_ready[f]    <= stage_mode[f] == MODE_HOLD;
                    sequence_step[f]   <= 2'd0;
                end else if (sequence_active[f]) begin
                    sequence_step[f] <= sequence_step[f] + 2'd1;
                    if (sequence_end[f]) begin
                        sequence_active[f] <= 1'b0;
                    end
                end
                if ((land_valid[2*f] && land_final[2*f])
                    || (land_valid[2*f + 1] && land_final[2*f + 1])) begin
                    shadow_ready[f] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            sample_address[8*k +: 8] <= request_address[k];
            read_row[k]              <= request_row[k];
            read_word[k]             <= request_word[k];
            read_final[k]            <= request_final[k];
            land_row[k]              <= read_row[k];
            land_word[k]             <= read_word[k];
            land_final[k]            <= read_final[k];
        end
    end

    assign sample_read = read_valid;

    // SRAM read data is used only in the cycle after its read. It goes
    // through the macro select alone into the shadow, to keep the path
    // from the macro clock short.
    logic [3:0][2:0][119:0] shadow_next;

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            for (int j = 0; j < 3; j++) begin
                shadow_next[f][j] = shadow[f][j];
                if (plan_decide[f] && stage_mode[f] == MODE_SHIFT) begin
                    shadow_next[f][j][59:0] = shadow[f][j][119:60];
                end
                for (int side = 0; side < 2; side++) begin
                    for (int w = 0; w < 2; w++) begin
                        if (land_valid[2*f + side] && land_row[2*f + side] == 2'(j)
                            && land_word[2*f + side] == 1'(w)) begin
                            shadow_next[f][j][60*w +: 60] = sample_rdata[64*(2*f + side) +: 60];
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int f = 0; f < 4; f++) begin
            for (int j = 0; j < 3; j++) begin
                shadow[f][j] <= shadow_next[f][j];
            end
        end
    end

    // ==============================================================
    // Pixel issue
    // ==============================================================

    // Frame f takes its window in the cycle before its first window row.
    // Frame 0 therefore needs its shadow at the pixel start, the others
    // only later in the slot, by which time their reads have landed. A
    // row's first pixel waits for all four.

    logic [2:0]  pixel_offset [4];
    logic [16:0] pixel_motion [4];
    logic        pixel_unit_last;
    logic [3:0]  window_load;

    assign pixel_start = state == STATE_RUN && next_column != 9'd256
                         && (!issuing || phase == 4'd11)
                         && (next_column == 9'd0 ? &shadow_ready : shadow_ready[0])
                         && (next_column[4:0] != 5'd16 || next_ready)
                         && acc_ready;
    assign window_load = {issuing && phase == 4'd8, issuing && phase == 4'd5,
                          issuing && phase == 4'd2, pixel_start};
    assign pixel_end   = issuing && phase == 4'd11;
    assign row_end     = pixel_end && column == 8'd255;

    always_ff @(posedge clk) begin
        if (!rst_n || state == STATE_WAIT) begin
            issuing     <= 1'b0;
            phase       <= 4'd0;
            issue_frame <= 2'd0;
            issue_row   <= 2'd0;
            next_column <= 9'd0;
            column      <= 8'd0;
        end else if (pixel_start) begin
            issuing     <= 1'b1;
            phase       <= 4'd0;
            issue_frame <= 2'd0;
            issue_row   <= 2'd0;
            column      <= 8'(next_column);
            next_column <= next_column + 9'd1;
        end else if (issuing) begin
            issuing     <= phase != 4'd11;
            phase       <= phase + 4'd1;
            issue_row   <= issue_row == 2'd2 ? 2'd0 : issue_row + 2'd1;
            issue_frame <= issue_row == 2'd2 ? issue_frame + 2'd1 : issue_frame;
        end
    end

    always_ff @(posedge clk) begin
        if (pixel_start) begin
            pixel_unit_last <= next_column == 9'd255 && row == unit_rows - 10'd1;
        end
        for (int f = 0; f < 4; f++) begin
            if (window_load[f]) begin
                for (int j = 0; j < 3; j++) begin
                    window[f][j] <= shadow[f][j];
                end
                pixel_offset[f] <= plan_offset[f];
                pixel_motion[f] <= plan_motion[f];
            end
        end
    end

    // Issue registers
    logic [119:0] issue_window;
    logic [3:0]   issue_fx;
    logic [3:0]   issue_fy;
    logic         issue_ix_parity;
    logic         issue_iy_parity;
    logic [2:0]   issue_offset;
    logic         sample_x_parity;
    logic         sample_y_parity;

    logic [35:0]  issue_sample;

    // Window and sample selects are written as explicit multiplexers,
    // which every front end reads alike.
    always_comb begin
        issue_window = '0;
        for (int f = 0; f < 4; f++) begin
            for (int j = 0; j < 3; j++) begin
                if (issue_frame == 2'(f) && issue_row == 2'(j)) begin
                    issue_window = window[f][j];
                end
            end
        end
    end

    always_comb begin
        issue_sample = '0;
        for (int o = 0; o < 5; o++) begin
            if (issue_offset == 3'(o)) begin
                issue_sample = issue_window[12*o +: 36];
            end
        end
    end

    assign issue_fx        = pixel_motion[issue_frame][10:7];
    assign issue_fy        = pixel_motion[issue_frame][3:0];
    assign issue_offset    = pixel_offset[issue_frame];
    assign issue_ix_parity = pixel_motion[issue_frame][11];
    assign issue_iy_parity = pixel_motion[issue_frame][4];
    assign sample_x_parity = column[0] ^ issue_ix_parity ^ unit_phase[0];
    assign sample_y_parity = row_y[0] ^ issue_iy_parity ^ !issue_row[0] ^ unit_phase[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            win_valid     <= 1'b0;
            win_first     <= 1'b0;
            win_last      <= 1'b0;
            win_unit_last <= 1'b0;
        end else begin
            win_valid     <= issuing;
            win_first     <= issuing && phase == 4'd0;
            win_last      <= issuing && phase == 4'd11;
            win_unit_last <= issuing && phase == 4'd11 && pixel_unit_last;
        end
    end

    always_ff @(posedge clk) begin
        if (issuing) begin
            win_frame  <= issue_frame;
            win_row    <= issue_row;
            win_sample <= issue_sample;
            win_colour <= {cfa_colour(unit_cfa, sample_y_parity, !sample_x_parity),
                           cfa_colour(unit_cfa, sample_y_parity, sample_x_parity),
                           cfa_colour(unit_cfa, sample_y_parity, !sample_x_parity)};
            win_fx     <= issue_fx;
            win_fy     <= issue_fy;
            win_ax     <= {5'(column[4:0] + 5'd16), 1'b1};
            win_ay     <= {5'(row_y[4:0] + 5'd16), 1'b1};
            win_terms  <= {terms[issue_frame][3], terms[issue_frame][2],
                           terms[issue_frame][1], terms[issue_frame][0]};
        end
    end

endmodule
