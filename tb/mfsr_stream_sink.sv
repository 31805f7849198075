// ------------------------------------------------------------------
// mfsr_stream_sink.sv : output sink, scoreboard and port counters
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_stream_sink
  import mfsr_model_pkg::*;
  import mfsr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  input  logic [2:0]   tdest
);

  // ================================================================
  // Ready pattern
  // ================================================================
  int ready_mode    = READY_ALWAYS;
  int ready_percent = 100;
  int long_low      = 2000;
  int long_high     = 300;
  int phase_count   = 0;

  initial tready = 0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_RANDOM: tready <= ($urandom_range(99) < ready_percent);
      READY_LONG: begin
        phase_count <= (phase_count + 1) % (long_low + long_high);
        if (phase_count < long_low)
          tready <= 0;
        else
          tready <= ($urandom_range(99) < ready_percent);
      end
      default: tready <= 1;
    endcase
  end

  // ================================================================
  // Scoreboard
  // ================================================================
  // Entries hold {last, data}. The queues sit in objects and are popped
  // through a local handle, because Verilator 5.046 empties a queue that is
  // popped through an array index.
  class beat_queue;
    bit [128:0] items [$];
  endclass

  beat_queue   expected [LANES];
  int          misses = 0;
  bit          zero_weight_expected = 0;
  longint      beats_seen [LANES];
  int unsigned done_count [LANES];
  int unsigned stall_count [LANES];

  initial
    for (int k = 0; k < LANES; k++) begin
      expected[k]    = new();
      beats_seen[k]  = 0;
      done_count[k]  = 0;
      stall_count[k] = 0;
    end

  function void expect_unit(int lane, mfsr_unit unit);
    bit [127:0] beats [$];
    bit         zero;
    beat_queue  queue;
    unit.output_beats(beats, zero);
    zero_weight_expected |= zero;
    queue = expected[lane];
    foreach (beats[k])
      queue.items.push_back({k == beats.size() - 1, beats[k]});
  endfunction

  function int pending();
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++)
      total += expected[k].items.size();
    return total;
  endfunction

  function int pending_lane(int lane);
    return expected[lane].items.size();
  endfunction

  function void flush();
    for (int k = 0; k < LANES; k++)
      expected[k].items.delete();
  endfunction

  function void miss(string text);
    misses++;
    if (misses <= 20)
      $display("MISS %s at %0t", text, $time);
  endfunction

  // ================================================================
  // Port monitor
  // ================================================================
  logic         held_valid = 0;
  logic [127:0] held_data;
  logic         held_last;
  logic [2:0]   held_dest;

  // Blocking updates only: this block reads the queues that the test
  // fills, and Verilator mishandles queue methods beside NBAs.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        done_count[k]  = 0;
        stall_count[k] = 0;
      end
      held_valid = 0;
    end else begin
      if (held_valid && (tvalid !== 1'b1 || tdata !== held_data || tlast !== held_last
                         || tdest !== held_dest))
        miss("m_axis beat changed before it was accepted");
      held_valid = (tvalid === 1'b1) && !tready;
      held_data  = tdata;
      held_last  = tlast;
      held_dest  = tdest;
      if (tvalid === 1'b1 && !tready && tdest < LANES)
        stall_count[tdest] = stall_count[tdest] + 1;
      if (tvalid === 1'b1 && tready)
        check_beat();
    end
  end

  task automatic check_beat();
    bit [128:0] item;
    beat_queue  queue;
    if (tdest >= LANES) begin
      miss($sformatf("m_axis_tdest %0d", tdest));
      return;
    end
    beats_seen[tdest] = beats_seen[tdest] + 1;
    if (tlast)
      done_count[tdest] = done_count[tdest] + 1;
    queue = expected[tdest];
    if (queue.items.size() == 0) begin
      miss($sformatf("lane %0d beat %h with none expected", tdest, tdata));
      return;
    end
    item = queue.items.pop_front();
    if ({tlast, tdata} !== item)
      miss($sformatf("lane %0d beat %0d: got %h last %b, expected %h last %b", tdest,
                     beats_seen[tdest], tdata, tlast, item[127:0], item[128]));
  endtask

endmodule
