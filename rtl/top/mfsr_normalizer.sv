// ------------------------------------------------------------------
// mfsr_normalizer.sv : pixel normalization and output packing
// ------------------------------------------------------------------

module mfsr_normalizer (
  input  logic         clk,
  input  logic         reset_n,

  // lane outputs
  input  logic [5:0]   lane_out_valid,
  output logic [5:0]   lane_out_ready,
  input  logic [5:0]   lane_out_last,
  input  logic [791:0] lane_out_data,
  input  logic [5:0]   gate_enable_copy,

  // output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,

  // events
  output logic         error_zero_weight,
  output logic [5:0]   done_event,
  output logic [5:0]   stall_event
);

  localparam int STAGES       = 14;
  localparam int CREDITS      = 7;
  localparam int QUEUE_DEPTH  = CREDITS - 1;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int INDEX_WIDTH  = $clog2(QUEUE_DEPTH);

  // ---------------------------------------------------------------
  // Lane status receive
  // ---------------------------------------------------------------
  logic [5:0] valid_received;
  logic [5:0] last_received;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_received <= '0;
    end else begin
      valid_received <= lane_out_valid & gate_enable_copy;
    end
  end

  always_ff @(posedge clk) begin
    last_received <= lane_out_last;
  end

  // ---------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------
  logic [2:0]              last_lane;
  logic [5:0]              ready_delayed;
  logic [1:0]              position [6];
  logic [5:0]              completes;
  logic [5:0]              candidates;
  logic [5:0]              after_last;
  logic [5:0]              candidates_after;
  logic [5:0]              choice_pool;
  logic [5:0]              choice;
  logic [2:0]              choice_lane;
  logic                    choice_valid;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    credit_free;

  assign credit_free = credit_count != CREDIT_WIDTH'(CREDITS);

  // A lane shows its old out_valid for two cycles after its grant, so it
  // sits out those two cycles.
  for (genvar lane = 0; lane < 6; lane++) begin : g_candidate
    assign completes[lane]  = (position[lane] == 2'd2) | last_received[lane];
    assign candidates[lane] = valid_received[lane] & (credit_free | ~completes[lane])
                            & ~lane_out_ready[lane] & ~ready_delayed[lane];
  end

  assign after_last       = 6'b111110 << last_lane;
  assign candidates_after = candidates & after_last;

  assign choice_pool = (candidates_after != 6'd0) ? candidates_after : candidates;
  assign choice      = choice_pool & ~(choice_pool - 6'd1);

  always_comb begin
    choice_lane = 3'd0;
    for (int lane = 0; lane < 6; lane++) begin
      if (choice[lane]) begin
        choice_lane = 3'(lane);
      end
    end
  end

  assign choice_valid = candidates != 6'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_out_ready <= '0;
      ready_delayed  <= '0;
      last_lane      <= 3'd5;
    end else begin
      lane_out_ready <= choice;
      ready_delayed  <= lane_out_ready;
      if (choice_valid) begin
        last_lane <= choice_lane;
      end
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_position
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        position[lane] <= 2'd0;
      end else if (choice[lane]) begin
        position[lane] <= completes[lane] ? 2'd0 : position[lane] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Beat credits
  // ---------------------------------------------------------------
  logic                    choice_completes;
  logic [CREDIT_WIDTH-1:0] credit_taken;
  logic [CREDIT_WIDTH-1:0] credit_returned;
  logic [CREDIT_WIDTH-1:0] credit_on_wait;
  logic [CREDIT_WIDTH-1:0] credit_on_ready;

  // The grant and m_axis_tready both come late, so they only select among
  // counts formed from registers.
  assign choice_completes = (choice & completes) != 6'd0;
  assign credit_taken     = credit_count + 1'b1;
  assign credit_returned  = credit_count - CREDIT_WIDTH'(m_axis_tvalid);
  assign credit_on_wait   = choice_completes ? credit_taken : credit_count;
  assign credit_on_ready  = choice_completes ? (m_axis_tvalid ? credit_count : credit_taken) : credit_returned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= m_axis_tready ? credit_on_ready : credit_on_wait;
    end
  end

  // ---------------------------------------------------------------
  // Record receive
  // ---------------------------------------------------------------
  logic         grant_valid;
  logic [6:0]   grant_tag;
  logic         record_valid;
  logic [6:0]   record_tag;
  logic [131:0] record_data;
  logic [131:0] record_select;

  // tag: last, completes, position, lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      grant_tag <= {last_received[choice_lane], completes[choice_lane], position[choice_lane], choice_lane};
    end
  end

  // out_ready is one-hot in the cycle of the transfer, so it selects
  always_comb begin
    record_select = '0;
    for (int lane = 0; lane < 6; lane++) begin
      record_select = record_select | (lane_out_data[132*lane +: 132] & {132{lane_out_ready[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      record_data <= record_select;
      record_tag  <= grant_tag;
    end
  end

  // ---------------------------------------------------------------
  // Channel dividers
  // ---------------------------------------------------------------
  logic [11:0] channel_value [3];
  logic [2:0]  channel_zero;
  logic        tag_valid [STAGES+1];
  logic [6:0]  tag       [STAGES+1];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    mfsr_divider #(
      .STAGES (STAGES)
    ) u_divider (
      .clk         (clk),
      .sum         (record_data[28*channel +: 28]),
      .weight      (record_data[84 + 16*channel +: 16]),
      .load        (record_valid),
      .quotient    (channel_value[channel]),
      .weight_zero (channel_zero[channel])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid[0] <= 1'b0;
    end else begin
      tag_valid[0] <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= record_tag;
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tag_valid[stage] <= 1'b0;
      end else begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // ---------------------------------------------------------------
  // Packing
  // ---------------------------------------------------------------
  logic         pixel_valid;
  logic [35:0]  pixel;
  logic [2:0]   pixel_lane;
  logic [1:0]   pixel_position;
  logic         pixel_completes;
  logic         pixel_last;
  logic [71:0]  partial [6];
  logic [71:0]  partial_lane;
  logic [111:0] beat;
  logic         beat_push;

  assign pixel_valid     = tag_valid[STAGES];
  assign pixel           = {channel_value[0], channel_value[1], channel_value[2]};
  assign pixel_lane      = tag[STAGES][2:0];
  assign pixel_position  = tag[STAGES][4:3];
  assign pixel_completes = tag[STAGES][5];
  assign pixel_last      = tag[STAGES][6];

  always_comb begin
    partial_lane = '0;
    for (int lane = 0; lane < 6; lane++) begin
      partial_lane = partial_lane | (partial[lane] & {72{pixel_lane == 3'(lane)}});
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_partial
    always_ff @(posedge clk) begin
      if (pixel_valid && !pixel_completes && pixel_lane == 3'(lane)) begin
        if (pixel_position == 2'd0) begin
          partial[lane][35:0] <= pixel;
        end else begin
          partial[lane][71:36] <= pixel;
        end
      end
    end
  end

  // A beat closed early by out_last has zeros in its missing pixels.
  assign beat[35:0]    = (pixel_position == 2'd0) ? pixel : partial_lane[35:0];
  assign beat[71:36]   = (pixel_position == 2'd1) ? pixel
                       : (pixel_position == 2'd2) ? partial_lane[71:36]
                       : 36'd0;
  assign beat[107:72]  = (pixel_position == 2'd2) ? pixel : 36'd0;
  assign beat[111:108] = {pixel_last, pixel_lane};

  assign beat_push = pixel_valid & pixel_completes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_zero_weight <= 1'b0;
    end else begin
      error_zero_weight <= pixel_valid & (channel_zero != 3'd0);
    end
  end

  // ---------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------
  // The head drives m_axis and six entries wait behind it. Credits taken
  // at the grant keep the queue from overflowing, so the divider pipeline
  // never stalls. A credit is held for 18 cycles, from its grant to the
  // pop of its beat. At full rate one pixel is granted a cycle and every
  // third grant completes a beat, so seven credits (18 / 3 + 1) cover the
  // beats granted from one grant up to its pop.
  logic [111:0]            queue [QUEUE_DEPTH];
  logic [INDEX_WIDTH-1:0]  queue_read;
  logic [INDEX_WIDTH-1:0]  queue_write;
  logic [CREDIT_WIDTH-1:0] queue_count;
  logic                    queue_filled;
  logic                    queue_take;
  logic [111:0]            queue_head;
  logic [INDEX_WIDTH-1:0]  read_step;
  logic [INDEX_WIDTH-1:0]  write_step;
  logic                    head_fill;
  logic [111:0]            head;
  logic [111:0]            head_next;
  logic [111:0]            head_on_ready;
  logic [111:0]            head_on_wait;
  logic                    valid_on_wait;
  logic [INDEX_WIDTH-1:0]  read_on_ready;
  logic [INDEX_WIDTH-1:0]  read_on_wait;
  logic [CREDIT_WIDTH-1:0] count_on_ready;
  logic [CREDIT_WIDTH-1:0] count_on_wait;

  // Six entries are not a power of two, so the read select names each one
  // and never reads past the end.
  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_read == INDEX_WIDTH'(entry)) begin
        queue_head = queue[entry];
      end
    end
  end

  assign queue_filled = queue_count != '0;
  assign read_step    = (queue_read == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
  assign write_step   = (queue_write == INDEX_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;

  // A new beat that may have to wait is written at queue_write, and the
  // pointer moves on, before m_axis_tready decides whether the beat goes
  // to the head. The queue flops and the write pointer then never wait for
  // the port, and a beat that goes straight to the head moves the read
  // pointer past its entry. The entry is always free, because every beat
  // in flight holds a credit.
  assign queue_take = beat_push & (queue_filled | m_axis_tvalid);

  // m_axis_tready arrives late, so both outcomes are formed from registers
  // and the port only selects between them at each flop.
  assign head          = {m_axis_tlast, m_axis_tdest, m_axis_tdata[107:0]};
  assign head_fill     = queue_filled | beat_push;
  assign head_next     = queue_filled ? queue_head : beat;
  assign head_on_ready = head_fill ? head_next : head;
  assign head_on_wait  = m_axis_tvalid ? head : head_on_ready;
  assign valid_on_wait = m_axis_tvalid | head_fill;

  // tready high
  assign read_on_ready  = (queue_filled | queue_take) ? read_step : queue_read;
  assign count_on_ready = queue_count + CREDIT_WIDTH'(queue_take) - CREDIT_WIDTH'(queue_filled | queue_take);

  // tready low
  assign read_on_wait  = m_axis_tvalid ? queue_read : read_on_ready;
  assign count_on_wait = m_axis_tvalid ? queue_count + CREDIT_WIDTH'(queue_take) : count_on_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tdest  <= 3'd0;
    end else begin
      m_axis_tvalid <= m_axis_tready ? head_fill : valid_on_wait;
      m_axis_tlast  <= m_axis_tready ? head_on_ready[111] : head_on_wait[111];
      m_axis_tdest  <= m_axis_tready ? head_on_ready[110:108] : head_on_wait[110:108];
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tdata[107:0] <= m_axis_tready ? head_on_ready[107:0] : head_on_wait[107:0];
  end

  assign m_axis_tdata[127:108] = 20'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read  <= m_axis_tready ? read_on_ready : read_on_wait;
      queue_count <= m_axis_tready ? count_on_ready : count_on_wait;
      if (queue_take) begin
        queue_write <= write_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      queue[queue_write] <= beat;
    end
  end

  // ---------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------
  logic [5:0] dest_onehot;

  for (genvar lane = 0; lane < 6; lane++) begin : g_event
    assign dest_onehot[lane] = m_axis_tdest == 3'(lane);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_event  <= '0;
      stall_event <= '0;
    end else begin
      done_event  <= m_axis_tready ? dest_onehot & {6{m_axis_tvalid & m_axis_tlast}} : 6'd0;
      stall_event <= m_axis_tready ? 6'd0 : dest_onehot & {6{m_axis_tvalid}};
    end
  end

endmodule
