// ------------------------------------------------------------------
// mfsr_frame_tb.sv : one whole frame through the merger
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_frame_tb;

  import mfsr_model_pkg::*;
  import mfsr_tb_pkg::*;
  import mfsr_frame_pkg::*;

  // ================================================================
  // Frame and budget
  // ================================================================
  localparam int     BANDS       = 4;
  localparam int     UNIT_ROWS   = 540;
  localparam int     UNITS       = BANDS * FRAME_WIDTH / UNIT_COLUMNS;
  localparam int     SLOT_CYCLES = 12;
  localparam longint UNIT_CYCLES = 1_750_000;
  localparam longint FRAME_BOUND = 17_500_000;

  localparam bit [11:0] REG_LANE_EN    = 12'h004;
  localparam bit [11:0] REG_CFA        = 12'h008;
  localparam bit [11:0] REG_STATUS     = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam bit [11:0] REG_ERROR      = 12'h018;
  localparam bit [11:0] REG_DONE       = 12'h020;
  localparam bit [11:0] REG_STALL      = 12'h024;

  localparam bit [6:0] ERROR_ZERO_WEIGHT = 7'h20;

  localparam int MERGE_RESET_CYCLES  = 64;
  localparam int FABRIC_RESET_CYCLES = 24;

  // A lane restarts within a few thousand cycles at a unit boundary, so a
  // frame that moves nothing for this long has stopped.
  localparam longint STALL_LIMIT = 200_000;

  // ================================================================
  // Clocks and resets
  // ================================================================
  real    period_ns = 0.869;
  logic   merge_clk = 0;
  logic   fabric_clk = 0;
  logic   merge_rst_n = 0;
  logic   fabric_rst_n = 0;
  longint merge_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) merge_clk = ~merge_clk;
  end

  initial begin
    #0.731;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  always @(posedge merge_clk)
    merge_cycle <= merge_cycle + 1;

  // ================================================================
  // Design under test
  // ================================================================
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [2:0]   s_axis_tdest;
  logic [1:0]   s_axis_tuser;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tdest;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [55:0]  scan_out;

  // Every other port meets the signal of its own name
  mfsr dut (
    .*,
    .ahb_hready (ahb_hreadyout),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (56'd0)
  );

  // ================================================================
  // Bench components
  // ================================================================
  mfsr_ahb_master ahb (
    .clk       (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  mfsr_stream_source source (
    .clk    (merge_clk),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tlast  (s_axis_tlast),
    .tdest  (s_axis_tdest),
    .tuser  (s_axis_tuser)
  );

  // One output pixel can be spoilt between the port and the checker
  logic [127:0] checked_tdata;
  int           spoil_lane = -1;
  longint       spoil_beat = -1;
  int           spoil_bit = 0;
  longint       lane_beats [LANES];
  longint       lane_beats_expected [LANES];

  initial
    for (int k = 0; k < LANES; k++) begin
      lane_beats[k]          = 0;
      lane_beats_expected[k] = 0;
    end

  always @(posedge merge_clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tdest < LANES)
      lane_beats[m_axis_tdest] <= lane_beats[m_axis_tdest] + 1;

  assign checked_tdata = (32'(m_axis_tdest) == spoil_lane && lane_beats[m_axis_tdest] == spoil_beat)
                       ? m_axis_tdata ^ (128'd1 << spoil_bit) : m_axis_tdata;

  mfsr_stream_sink sink (
    .clk    (merge_clk),
    .rst_n  (merge_rst_n),
    .tdata  (checked_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tdest  (m_axis_tdest)
  );

  mfsr_stream_builder builder = new();

  // ================================================================
  // Settings
  // ================================================================
  int          rows = UNIT_ROWS;
  int unsigned seed = 1;
  longint      bound;
  int          corrupt_x = -1;
  int          corrupt_y = -1;
  int          skip_unit = -1;

  int     misses = 0;
  longint frame_beats = 0;
  longint frame_pixels = 0;
  int     lane_units [LANES];

  function void miss(string text);
    misses++;
    if (misses <= 20)
      $display("MISS %s at %0t", text, $time);
  endfunction

  // ================================================================
  // Port monitor
  // ================================================================
  longint first_input = -1;
  longint last_output = -1;
  longint last_move = 0;
  longint inputs_seen = 0;
  longint outputs_seen = 0;
  longint dry_cycles = 0;
  longint held_inputs = 0;
  longint held_outputs = 0;
  longint cycle_limit = 0;
  longint unit_end [LANES] = '{default: -1};
  longint period_low = -1;
  longint period_high = 0;

  always @(posedge merge_clk) begin
    if (first_input >= 0 && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
      held_inputs++;
    if (first_input >= 0 && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1)
      held_outputs++;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (first_input < 0)
        first_input = merge_cycle;
      inputs_seen++;
      last_move = merge_cycle;
    end else if (first_input >= 0 && inputs_seen < frame_beats && s_axis_tvalid !== 1'b1) begin
      dry_cycles++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      last_output = merge_cycle;
      outputs_seen++;
      last_move = merge_cycle;
      if (m_axis_tlast === 1'b1 && m_axis_tdest < LANES) begin
        if (unit_end[m_axis_tdest] >= 0) begin
          longint period;
          period = merge_cycle - unit_end[m_axis_tdest];
          period_low  = (period_low < 0 || period < period_low) ? period : period_low;
          period_high = (period > period_high) ? period : period_high;
        end
        unit_end[m_axis_tdest] = merge_cycle;
      end
    end
    if (first_input >= 0 && merge_cycle - last_move > STALL_LIMIT) begin
      $display("MISS nothing moved for %0d merge cycles at cycle %0d: %0d of %0d input beats, %0d output beats",
               STALL_LIMIT, merge_cycle, inputs_seen, frame_beats, outputs_seen);
      $display("REGRESS FAIL");
      $error("stopped");
      $finish;
    end
    if (cycle_limit > 0 && merge_cycle > cycle_limit) begin
      $display("MISS cycle limit %0d reached", cycle_limit);
      $display("REGRESS FAIL");
      $error("cycle limit");
      $finish;
    end
  end

  // ================================================================
  // Registers
  // ================================================================
  task automatic poll_reg(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1,
                          int limit = 400);
    bit [31:0] value;
    int        tries;
    tries = 0;
    ahb.read(address, value);
    while ((value & mask) !== (expected & mask) && tries < limit) begin
      ahb.read(address, value);
      tries++;
    end
    if ((value & mask) !== (expected & mask))
      miss($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic start_run(bit [1:0] pattern);
    fork
      repeat (MERGE_RESET_CYCLES)
        @(posedge merge_clk);
      repeat (FABRIC_RESET_CYCLES)
        @(posedge fabric_clk);
    join
    #0.1;
    merge_rst_n  = 1;
    fabric_rst_n = 1;
    repeat (3)
      @(posedge fabric_clk);
    ahb.write(REG_LANE_EN, 32'h3f);
    ahb.write(REG_CFA, 32'(pattern));
    ahb.write(REG_IRQ_ENABLE, 32'h0);
    poll_reg(REG_STATUS, 32'h3, 32'h3);
  endtask

  // ================================================================
  // Frame layout
  // ================================================================
  // Units are taken in raster order of the frame, band by band, and dealt
  // to the lanes in turn, six to a batch. A batch therefore mixes two
  // bands where a band's fifteen units do not fill it, and its input rows
  // interleave by their index within each unit. Short runs take the first
  // rows of every band but the last, and the last rows of the frame.
  function int band_row(int band);
    if (rows < UNIT_ROWS && band == BANDS - 1)
      return FRAME_HEIGHT - rows;
    return UNIT_ROWS * band;
  endfunction

  function longint unit_beats(mfsr_unit unit);
    return 1 + 10 * (unit.last_tile_row() - unit.first_tile_row() + 1) + 64 * (unit.n + 6);
  endfunction

  task automatic feed_frame(mfsr_frame frame, int px, int py, int pattern);
    mfsr_frame_unit units [UNITS];
    mfsr_unit       batch_units [LANES];
    beat_t          beats [$];

    // The first row goes through a variable, because Verilator 5.046
    // passes 0 for a function call written as an argument of new.
    for (int u = 0; u < UNITS; u++) begin
      int x0;
      int y0;
      x0 = UNIT_COLUMNS * (u % (FRAME_WIDTH / UNIT_COLUMNS));
      y0 = band_row(u / (FRAME_WIDTH / UNIT_COLUMNS));
      units[u] = new(frame, x0, y0, rows, px, py, pattern);
      frame_pixels += UNIT_COLUMNS * rows;
      if (u != skip_unit) begin
        frame_beats += unit_beats(units[u]);
        lane_units[u % LANES]++;
      end
    end

    for (int batch = 0; batch < UNITS / LANES; batch++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int u;
        u = LANES * batch + lane;
        batch_units[lane] = (u == skip_unit) ? null : units[u];
      end
      builder.batch(beats, batch_units);
      for (int lane = 0; lane < LANES; lane++)
        if (batch_units[lane] != null) begin
          mfsr_unit unit;
          int       pixel;
          unit = batch_units[lane];
          sink.expect_unit(lane, unit);
          if (corrupt_x >= unit.x0 && corrupt_x < unit.x0 + UNIT_COLUMNS && corrupt_y >= unit.y0
              && corrupt_y < unit.y0 + unit.n) begin
            pixel = UNIT_COLUMNS * (corrupt_y - unit.y0) + corrupt_x - unit.x0;
            spoil_lane = lane;
            spoil_beat = lane_beats_expected[lane] + pixel / 3;
            spoil_bit  = 36 * (pixel % 3) + 12;
            $display("REGRESS pixel (%0d, %0d) spoilt on its way to the checker: lane %0d beat %0d",
                     corrupt_x, corrupt_y, lane, spoil_beat + 1);
          end
          lane_beats_expected[lane] += UNIT_COLUMNS * unit.n / 3;
        end

      // The next batch joins the queue before the source runs out
      @(negedge merge_clk);
      while (source.queue.size() > 64)
        @(negedge merge_clk);
      source.push_all(beats);
    end
  endtask

  // ================================================================
  // Run
  // ================================================================
  initial begin
    mfsr_frame   frame;
    int          pattern;
    int          px;
    int          py;
    longint      span;
    longint      pixels;
    bit [6:0]    errors;
    bit          in_time;

    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt_x=%d", corrupt_x));
    void'($value$plusargs("corrupt_y=%d", corrupt_y));
    void'($value$plusargs("skip_unit=%d", skip_unit));

    // Bound: every unit of a lane may take the spare cycles of a whole
    // unit, which gives 17,500,000 cycles for ten 540-row units a lane.
    bound = (UNITS / LANES) * (UNIT_CYCLES - longint'(SLOT_CYCLES * UNIT_COLUMNS) * (UNIT_ROWS - rows));
    cycle_limit = 3 * bound;
    void'($value$plusargs("cycle_bound=%d", bound));

    if (rows < 3 || rows > UNIT_ROWS || rows % 3 != 0) begin
      $display("MISS row count %0d is not a multiple of 3 from 3 to %0d", rows, UNIT_ROWS);
      $display("REGRESS FAIL");
      $finish;
    end
    if (exp_table_errors() != 0)
      miss("EXP table self check");

    pattern = int'(seed % 4);
    px      = int'(seed >> 2 & 1);
    py      = int'(seed >> 3 & 1);
    $display("REGRESS frame 3840 x %0d in %0d units of 256 x %0d, seed %0d, CFA pattern %0d, phase (%0d, %0d)",
             BANDS * rows, UNITS, rows, seed, pattern, px, py);
    frame = new(seed);
    $display("REGRESS %s", frame.summary());

    start_run(2'(pattern));
    fork
      feed_frame(frame, px, py, pattern);
    join_none

    // Frame end: every expected beat seen, or the watchdog above
    wait (frame_beats > 0);
    while (inputs_seen < frame_beats || sink.pending() != 0)
      @(posedge merge_clk);
    repeat (200)
      @(posedge merge_clk);

    // Port and register counts
    errors = sink.zero_weight_expected ? ERROR_ZERO_WEIGHT : 7'h0;
    poll_reg(REG_ERROR, 32'(errors));
    for (int k = 0; k < LANES; k++) begin
      if (sink.done_count[k] != lane_units[k])
        miss($sformatf("lane %0d finished %0d units, expected %0d", k, sink.done_count[k],
                       lane_units[k]));
      poll_reg(REG_DONE + 12'(8 * k), sink.done_count[k]);
      poll_reg(REG_STALL + 12'(8 * k), 32'h0);
    end
    if (dry_cycles != 0)
      miss($sformatf("source without a beat in %0d cycles", dry_cycles));
    $display("REGRESS source without a beat in %0d cycles, s_axis_tready low in %0d, m_axis_tready low in %0d",
             dry_cycles, held_inputs, held_outputs);

    pixels = 0;
    for (int k = 0; k < LANES; k++)
      pixels += 3 * sink.beats_seen[k];
    if (pixels != frame_pixels)
      miss($sformatf("%0d pixels out, %0d in the frame", pixels, frame_pixels));
    if (rows == UNIT_ROWS && pixels != FRAME_WIDTH * FRAME_HEIGHT)
      miss($sformatf("%0d pixels out, short of 3840 x 2160", pixels));

    span = last_output - first_input + 1;
    in_time = (first_input >= 0 && last_output > first_input && span <= bound);
    if (!in_time)
      miss($sformatf("%0d cycles against a bound of %0d", span, bound));

    $display("REGRESS units per lane %0d %0d %0d %0d %0d %0d, zero-weight pixels %s",
             sink.done_count[0], sink.done_count[1], sink.done_count[2], sink.done_count[3],
             sink.done_count[4], sink.done_count[5], string'(sink.zero_weight_expected ? "present" : "absent"));
    $display("REGRESS pixels %0d of %0d checked, %0d misses", pixels, frame_pixels, sink.misses);
    $display("REGRESS unit end to unit end on a lane: %0d to %0d cycles, never stalled %0d",
             period_low, period_high, SLOT_CYCLES * UNIT_COLUMNS * rows);
    $display("REGRESS cycles %0d from the first input beat (cycle %0d) to the last output beat (cycle %0d), bound %0d: %s",
             span, first_input, last_output, bound, in_time ? "PASS" : "FAIL");
    if (span > 0)
      $display("FIGURE pixels_per_kcycle %0d", (1000 * pixels) / span);
    $display("FIGURE regress_cycles %0d", span);
    if (misses + sink.misses + ahb.errors == 0) begin
      $display("REGRESS PASS");
    end else begin
      $display("REGRESS FAIL");
      $error("%0d misses", misses + sink.misses + ahb.errors);
    end
    $finish;
  end

endmodule
