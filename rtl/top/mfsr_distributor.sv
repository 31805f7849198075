// ------------------------------------------------------------------
// mfsr_distributor.sv : input capture, lane beat buffers, lane control
// ------------------------------------------------------------------

module mfsr_distributor (
  input  logic         clk,
  input  logic         reset_n,

  // input stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  input  logic [1:0]   s_axis_tuser,

  // shadow configuration
  input  logic         image_valid,
  input  logic [5:0]   lane_enable,

  // lane control
  output logic [5:0]   lane_reset_n,
  output logic [5:0]   gate_enable,
  output logic [5:0]   gate_enable_copy,
  output logic [5:0]   lane_busy,

  // lane inputs
  output logic [5:0]   lane_in_valid,
  input  logic [5:0]   lane_in_ready,
  output logic [11:0]  lane_in_kind,
  output logic [5:0]   lane_in_last,
  output logic [383:0] lane_in_data,

  // lane status
  input  logic [5:0]   lane_idle,
  input  logic [5:0]   lane_order_error,
  input  logic [5:0]   lane_header_error,
  input  logic [5:0]   lane_framing_error,

  // error events
  output logic         error_dest,
  output logic         error_disabled,
  output logic         error_kind,
  output logic         error_order,
  output logic         error_header,
  output logic         error_framing
);

  localparam logic [1:0] KIND_HEADER   = 2'd0;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [4:0] HOLD_CYCLES   = 5'd19;
  localparam logic [2:0] QUIET_CYCLES  = 3'd7;

  // ---------------------------------------------------------------
  // Lane reset pipeline and gate hold
  // ---------------------------------------------------------------
  // The gates stay open for 16 cycles after the lanes leave reset, which
  // is three cycles after this block does.
  logic [1:0] reset_stage;
  logic [4:0] hold_count;
  logic       hold_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_stage  <= '0;
      lane_reset_n <= '0;
      hold_count   <= HOLD_CYCLES;
    end else begin
      reset_stage  <= {reset_stage[0], 1'b1};
      lane_reset_n <= {6{reset_stage[1]}};
      if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
    end
  end

  assign hold_open = hold_count != 5'd0;

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------
  // The input delay leaves room for a wire and a buffer only, so every
  // input goes straight to a plain flip-flop. A beat counts as transferred
  // when the ready of its own cycle was high, which pin_ready records.
  logic [255:0] pin_data;
  logic         pin_valid;
  logic         pin_last;
  logic [2:0]   pin_dest;
  logic [1:0]   pin_kind;
  logic         pin_ready;
  logic         pin_beat;

  always_ff @(posedge clk) begin
    pin_data  <= s_axis_tdata;
    pin_valid <= s_axis_tvalid;
    pin_last  <= s_axis_tlast;
    pin_dest  <= s_axis_tdest;
    pin_kind  <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= s_axis_tready;
    end
  end

  assign pin_beat = pin_valid & pin_ready;

  // ---------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------
  logic [255:0] skid_data [2];
  logic         skid_last [2];
  logic [2:0]   skid_dest [2];
  logic [1:0]   skid_kind [2];
  logic         write_index;
  logic         read_index;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         ready_next;
  logic         capture_valid;
  logic [255:0] capture_data;
  logic         capture_last;
  logic [2:0]   capture_dest;
  logic [1:0]   capture_kind;
  logic         capture_done;

  always_ff @(posedge clk) begin
    if (pin_beat) begin
      skid_data[write_index] <= pin_data;
      skid_last[write_index] <= pin_last;
      skid_dest[write_index] <= pin_dest;
      skid_kind[write_index] <= pin_kind;
    end
  end

  assign skid_count_next = skid_count + 2'(pin_beat) - 2'(capture_done);

  // Ready is raised only if both entries would still be free after the
  // beat that may be transferred in this cycle and the one that the new
  // ready may admit. Neither reaches the buffer before the next cycle.
  assign ready_next = 3'(skid_count_next) + 3'(s_axis_tready) < 3'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index   <= 1'b0;
      read_index    <= 1'b0;
      skid_count    <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      write_index   <= write_index ^ pin_beat;
      read_index    <= read_index ^ capture_done;
      skid_count    <= skid_count_next;
      s_axis_tready <= ready_next;
    end
  end

  // Buffer head
  assign capture_valid = skid_count != 2'd0;
  assign capture_data  = skid_data[read_index];
  assign capture_last  = skid_last[read_index];
  assign capture_dest  = skid_dest[read_index];
  assign capture_kind  = skid_kind[read_index];

  // Buffer checks
  // The checks start after the first reset, because the state is random
  // before it. The flag loads nothing and leaves no cell.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
    if (reset_n && checks_armed) begin
      skid_room : assert (3'(skid_count) + 3'(pin_beat) + 3'(s_axis_tready) <= 3'd2);
      beat_kept : assert (!pin_beat || skid_count != 2'd2 || capture_done);
    end
  end

  // ---------------------------------------------------------------
  // Beat decision
  // ---------------------------------------------------------------
  logic [5:0] active_enable;
  logic [5:0] active_enable_next;
  logic [7:0] active_by_dest;
  logic [7:0] enabled_by_dest;
  logic [7:0] pending_by_dest;
  logic [7:0] occupied_by_dest;
  logic       dest_valid;
  logic       kind_reserved;
  logic       is_header;
  logic       lane_active;
  logic       header_wait;
  logic       beat_drop;
  logic       beat_move;

  assign active_by_dest   = {2'b00, active_enable};
  assign enabled_by_dest  = {2'b00, active_enable & lane_enable};
  assign pending_by_dest  = {2'b00, ~active_enable & lane_enable};
  assign occupied_by_dest = {2'b11, lane_in_valid};

  assign dest_valid    = capture_dest <= 3'd5;
  assign kind_reserved = capture_kind == KIND_RESERVED;
  assign is_header     = capture_kind == KIND_HEADER;

  // A header is judged on the shadow enable as well, so that no unit
  // starts on a lane that is being disabled. It waits for an applied image
  // and, where the lane is being enabled, for the lane to take the enable.
  assign lane_active = is_header ? enabled_by_dest[capture_dest] : active_by_dest[capture_dest];
  assign header_wait = is_header & dest_valid & (~image_valid | pending_by_dest[capture_dest]);

  assign beat_drop    = capture_valid & (~dest_valid | kind_reserved | (~lane_active & ~header_wait));
  assign beat_move    = capture_valid & ~beat_drop & ~header_wait & ~occupied_by_dest[capture_dest];
  assign capture_done = beat_drop | beat_move;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_dest     <= 1'b0;
      error_kind     <= 1'b0;
      error_disabled <= 1'b0;
    end else begin
      error_dest     <= capture_valid & ~dest_valid;
      error_kind     <= capture_valid & kind_reserved;
      error_disabled <= capture_valid & dest_valid & ~lane_active & ~header_wait;
    end
  end

  // ---------------------------------------------------------------
  // Lane status receive
  // ---------------------------------------------------------------
  logic [5:0] idle_received;
  logic [5:0] order_received;
  logic [5:0] header_received;
  logic [5:0] framing_received;
  logic [5:0] gate_delayed;
  logic [5:0] gate_delayed_twice;

  always_ff @(posedge clk) begin
    idle_received    <= lane_idle;
    order_received   <= lane_order_error;
    header_received  <= lane_header_error;
    framing_received <= lane_framing_error;
  end

  // A closed lane holds its last pulse, so a pulse counts only when the
  // lane was clocked in the cycle that produced it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gate_delayed       <= '0;
      gate_delayed_twice <= '0;
      error_order        <= 1'b0;
      error_header       <= 1'b0;
      error_framing      <= 1'b0;
    end else begin
      gate_delayed       <= gate_enable_copy;
      gate_delayed_twice <= gate_delayed;
      error_order        <= |(order_received & gate_delayed_twice);
      error_header       <= |(header_received & gate_delayed_twice);
      error_framing      <= |(framing_received & gate_delayed_twice);
    end
  end

  // ---------------------------------------------------------------
  // Lane beat buffers
  // ---------------------------------------------------------------
  logic [255:0] beat_words [6];
  logic [1:0]   word_index [6];
  logic [5:0]   beat_last;
  logic [5:0]   word_taken;
  logic [5:0]   lane_load;
  logic [2:0]   quiet_count [6];
  logic [5:0]   lane_quiet;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    assign lane_load[lane]  = beat_move & (capture_dest == 3'(lane));
    assign word_taken[lane] = lane_in_valid[lane] & lane_in_ready[lane] & gate_enable_copy[lane];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_in_valid[lane] <= 1'b0;
      end else if (lane_load[lane]) begin
        lane_in_valid[lane] <= 1'b1;
      end else if (word_taken[lane] && word_index[lane] == 2'd3) begin
        lane_in_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_in_kind[2*lane +: 2] <= '0;
        lane_in_last[lane]        <= 1'b0;
      end else if (lane_load[lane]) begin
        lane_in_kind[2*lane +: 2] <= capture_kind;
        lane_in_last[lane]        <= 1'b0;
      end else if (word_taken[lane]) begin
        lane_in_last[lane]        <= beat_last[lane] & (word_index[lane] == 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (lane_load[lane]) begin
        beat_words[lane]        <= capture_data;
        word_index[lane]        <= 2'd0;
        beat_last[lane]         <= capture_last;
      end else if (word_taken[lane]) begin
        beat_words[lane][191:0] <= beat_words[lane][255:64];
        word_index[lane]        <= word_index[lane] + 2'd1;
      end
    end

    assign lane_in_data[64*lane +: 64] = beat_words[lane][63:0];

    // Idle is trusted only some cycles after the last word, which covers
    // the lane's delay from a taken word to a low sts_idle.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        quiet_count[lane] <= QUIET_CYCLES;
      end else if (lane_in_valid[lane]) begin
        quiet_count[lane] <= QUIET_CYCLES;
      end else if (quiet_count[lane] != 3'd0) begin
        quiet_count[lane] <= quiet_count[lane] - 3'd1;
      end
    end

    assign lane_quiet[lane] = idle_received[lane] & ~lane_in_valid[lane] & (quiet_count[lane] == 3'd0);
  end

  // ---------------------------------------------------------------
  // Active enables and clock gates
  // ---------------------------------------------------------------
  assign active_enable_next = (lane_quiet & lane_enable) | (~lane_quiet & active_enable);
  assign lane_busy          = ~lane_quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_enable    <= '0;
      gate_enable      <= '1;
      gate_enable_copy <= '1;
    end else begin
      active_enable    <= active_enable_next;
      gate_enable      <= {6{hold_open}} | active_enable_next | ~lane_quiet;
      gate_enable_copy <= {6{hold_open}} | active_enable_next | ~lane_quiet;
    end
  end

endmodule
