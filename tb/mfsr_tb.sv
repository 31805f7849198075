// ------------------------------------------------------------------
// mfsr_tb.sv : self-checking top-level testbench
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_tb;

  import mfsr_model_pkg::*;
  import mfsr_tb_pkg::*;

  // ================================================================
  // Register map
  // ================================================================
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_LANE_EN    = 12'h004;
  localparam bit [11:0] REG_CFA        = 12'h008;
  localparam bit [11:0] REG_STATUS     = 12'h00C;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam bit [11:0] REG_ERROR      = 12'h018;
  localparam bit [11:0] REG_DONE       = 12'h020;
  localparam bit [11:0] REG_STALL      = 12'h024;

  localparam bit [31:0] ID_VALUE = 32'h4D46_5352;

  localparam bit [6:0] ERROR_DEST        = 7'h01;
  localparam bit [6:0] ERROR_DISABLED    = 7'h02;
  localparam bit [6:0] ERROR_KIND        = 7'h04;
  localparam bit [6:0] ERROR_ORDER       = 7'h08;
  localparam bit [6:0] ERROR_HEADER      = 7'h10;
  localparam bit [6:0] ERROR_ZERO_WEIGHT = 7'h20;
  localparam bit [6:0] ERROR_FRAMING     = 7'h40;

  localparam int MERGE_RESET_CYCLES  = 64;
  localparam int FABRIC_RESET_CYCLES = 24;

  // ================================================================
  // Clocks and resets
  // ================================================================
  real    period_ns = 0.952;
  logic   merge_clk = 0;
  logic   fabric_clk = 0;
  logic   merge_rst_n = 0;
  logic   fabric_rst_n = 0;
  longint merge_cycle = 0;
  longint fabric_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) merge_clk = ~merge_clk;
  end

  // The fabric clock starts at an odd phase and its period shares no
  // small multiple with the merge clock.
  initial begin
    #0.731;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  always @(posedge merge_clk)
    merge_cycle <= merge_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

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
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [55:0]  scan_out;

  mfsr dut (
    .merge_clk     (merge_clk),
    .fabric_clk    (fabric_clk),
    .merge_rst_n   (merge_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (56'd0),
    .scan_out      (scan_out)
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

  mfsr_stream_sink sink (
    .clk    (merge_clk),
    .rst_n  (merge_rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tdest  (m_axis_tdest)
  );

  mfsr_stream_builder builder = new();

  // ================================================================
  // Checks common to every run
  // ================================================================
  int     misses = 0;
  longint watchdog_limit = 400_000;
  int     merge_reset_edges = 0;
  int     fabric_reset_edges = 0;

  function void miss(string text);
    misses++;
    if (misses <= 20)
      $display("MISS %s at %0t", text, $time);
  endfunction

  // No port may accept a transfer while the logic behind it is in reset.
  // Two edges are allowed for the reset to reach the port flip-flops.
  always @(posedge merge_clk) begin
    merge_reset_edges <= merge_rst_n ? 0 : merge_reset_edges + 1;
    if (merge_reset_edges >= 2 && !merge_rst_n) begin
      if (s_axis_tready === 1'b1)
        miss("s_axis_tready high in merge reset");
      if (m_axis_tvalid === 1'b1)
        miss("m_axis_tvalid high in merge reset");
    end
  end

  always @(posedge fabric_clk) begin
    fabric_reset_edges <= fabric_rst_n ? 0 : fabric_reset_edges + 1;
    if (fabric_reset_edges >= 2 && !fabric_rst_n && irq === 1'b1)
      miss("irq high in fabric reset");
  end

  always @(posedge merge_clk)
    if (merge_cycle > watchdog_limit) begin
      $display("MISS watchdog after %0d merge cycles", merge_cycle);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end

  // ================================================================
  // AHB-Lite response
  // ================================================================
  // The expected response of every fabric cycle follows from the address
  // phases taken, their hwrite and the reset pin. The model's synchronizer
  // clears at once and lets the third edge after the release take an
  // address phase.
  // hready_low stands for another slave's wait state, so it is only set
  // while this slave has no data phase.
  localparam int RESPONSE_OKAY   = 0;
  localparam int RESPONSE_FIRST  = 1;
  localparam int RESPONSE_SECOND = 2;

  bit        hready_low = 0;
  bit [1:0]  fabric_sync = 0;
  bit        response_reset = 1;
  int        response_cycle = RESPONSE_OKAY;
  bit        bus_taken = 0;
  bit        bus_write = 0;
  bit [11:0] bus_address = 0;
  longint    fabric_reset_start = 0;

  assign ahb_hready = ahb_hreadyout & !hready_low;

  // Listed words, at any byte offset
  function automatic bit listed(bit [11:0] address);
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    return word <= REG_ERROR || (word >= REG_DONE && word <= REG_STALL + 12'h28);
  endfunction

  function automatic bit read_only(bit [11:0] address);
    bit [11:0] word;
    word = {address[11:2], 2'b00};
    return word == REG_ID || word == REG_STATUS || (word >= REG_DONE && word <= REG_STALL + 12'h28);
  endfunction

  // Unmapped transfers and read-only writes get the ERROR response
  function automatic bit error_expected(bit write, bit [11:0] address);
    return !listed(address) || (write && read_only(address));
  endfunction

  always @(negedge fabric_rst_n) begin
    fabric_sync = 2'b00;
    fabric_reset_start = merge_cycle;
  end

  always @(posedge fabric_clk) begin
    response_reset = !fabric_sync[1];
    if (response_reset)
      response_cycle = RESPONSE_OKAY;
    else if (response_cycle == RESPONSE_FIRST)
      response_cycle = RESPONSE_SECOND;
    else if (bus_taken && error_expected(bus_write, bus_address))
      response_cycle = RESPONSE_FIRST;
    else
      response_cycle = RESPONSE_OKAY;
    fabric_sync = {fabric_sync[0], fabric_rst_n};
  end

  // Checked at the falling edge, where the bus is also sampled for the
  // next rising one. The first two edges may still show the start state.
  always @(negedge fabric_clk) begin
    if (fabric_cycle >= 2) begin
      if (ahb_hreadyout !== (response_cycle != RESPONSE_FIRST)
          || ahb_hresp !== (response_cycle != RESPONSE_OKAY))
        miss($sformatf("hreadyout %b hresp %b in fabric cycle %0d, expected %b %b", ahb_hreadyout,
                       ahb_hresp, fabric_cycle, response_cycle != RESPONSE_FIRST,
                       response_cycle != RESPONSE_OKAY));
      if ((response_cycle != RESPONSE_OKAY || response_reset) && ahb_hrdata !== 32'h0)
        miss($sformatf("hrdata %h in fabric cycle %0d of an ERROR response or reset", ahb_hrdata,
                       fabric_cycle));
    end
    bus_taken   = ahb_hsel && ahb_hready && ahb_htrans[1];
    bus_write   = ahb_hwrite;
    bus_address = ahb_haddr;
  end

  // ================================================================
  // Throughput window
  // ================================================================
  bit     measuring = 0;
  int     measure_rows = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint pixels_start = 0;
  longint pixels_end = 0;

  always @(posedge merge_clk)
    if (measuring) begin
      longint total;
      bit     all_first;
      bit     any_last;
      total = 0;
      all_first = 1;
      any_last = 0;
      for (int k = 0; k < LANES; k++) begin
        total += 3 * sink.beats_seen[k];
        if (3 * sink.beats_seen[k] < UNIT_COLUMNS)
          all_first = 0;
        if (3 * sink.beats_seen[k] >= UNIT_COLUMNS * (measure_rows - 1))
          any_last = 1;
      end
      if (window_start < 0 && all_first) begin
        window_start = merge_cycle;
        pixels_start = total;
      end
      if (window_start >= 0 && window_end < 0 && any_last) begin
        window_end = merge_cycle;
        pixels_end = total;
      end
    end

  // ================================================================
  // Pixel pace
  // ================================================================
  // A lane alone on m_axis, never held by tready and fed ahead starts a
  // pixel every slot inside an output row, whatever the motion does at
  // its tile edges. Each beat carries three pixels, so every beat whose
  // pixels and whose predecessor's last pixel lie in one row, the
  // unit's last beat included, must follow the previous beat of its
  // unit by exactly three slots. A beat that holds the first pixel of a
  // row is late by the row turnaround less one cycle.
  localparam int SLOT_CYCLES = 12;
  localparam int TURNAROUND_CYCLES = 24;

  int     pace_lane = -1;
  int     pace_beats = 0;
  int     pace_checked = 0;
  int     turn_checked = 0;
  longint pace_cycle = 0;

  function automatic int paced_beats(int rows);
    int count;
    count = 0;
    for (int beat = 1; beat < UNIT_COLUMNS * rows / 3; beat++)
      if ((3 * beat) % UNIT_COLUMNS != 0 && (3 * beat) % UNIT_COLUMNS + 2 < UNIT_COLUMNS)
        count++;
    return count;
  endfunction

  always @(posedge merge_clk)
    if (pace_lane >= 0 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1
        && m_axis_tdest == 3'(pace_lane)) begin
      int column;
      column = (3 * pace_beats) % UNIT_COLUMNS;
      if (pace_beats > 0 && column != 0 && column + 2 < UNIT_COLUMNS) begin
        pace_checked++;
        if (merge_cycle - pace_cycle != 3 * SLOT_CYCLES)
          miss($sformatf("lane %0d beat %0d follows the previous one by %0d cycles, not %0d",
                         pace_lane, pace_beats, merge_cycle - pace_cycle, 3 * SLOT_CYCLES));
      end else if (pace_beats > 0) begin
        turn_checked++;
        if (merge_cycle - pace_cycle != 3 * SLOT_CYCLES + TURNAROUND_CYCLES - 1)
          miss($sformatf("lane %0d beat %0d crosses a row turnaround %0d cycles after the previous one, not %0d",
                         pace_lane, pace_beats, merge_cycle - pace_cycle,
                         3 * SLOT_CYCLES + TURNAROUND_CYCLES - 1));
      end
      pace_beats = m_axis_tlast === 1'b1 ? 0 : pace_beats + 1;
      pace_cycle = merge_cycle;
    end

  // ================================================================
  // Reset tasks
  // ================================================================
  // Asserts the chosen resets at a random phase and releases them once
  // both minimum lengths have passed, plus extra merge cycles. A merge
  // reset ends just after a merge clock edge, and beats queued in
  // release_beats are presented in the first cycle after it.
  beat_t release_beats [$];

  task automatic pulse_reset(bit merge, bit fabric, int extra = 0);
    #($urandom_range(1, 900) * 0.001);
    if (merge) begin
      merge_rst_n = 0;
      source.paused = 1;
      source.flush();
      sink.flush();
      sink.zero_weight_expected = 0;
    end
    if (fabric)
      fabric_rst_n = 0;

    fork
      repeat (MERGE_RESET_CYCLES - (merge ? 1 : 0) + extra)
        @(posedge merge_clk);
      repeat (FABRIC_RESET_CYCLES)
        @(posedge fabric_clk);
    join

    if (merge) begin
      @(negedge merge_clk);
      source.push_all(release_beats);
      release_beats.delete();
      source.paused = 0;
      @(posedge merge_clk);
    end
    #0.1;
    merge_rst_n  = 1;
    fabric_rst_n = 1;
  endtask

  task automatic start_run();
    merge_rst_n  = 0;
    fabric_rst_n = 0;
    source.paused = 1;
    pulse_reset(1, 1);
    repeat (3)
      @(posedge fabric_clk);
  endtask

  // ================================================================
  // Register helpers
  // ================================================================
  task automatic check_reg(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1,
                           bit error = 0);
    bit [31:0] value;
    ahb.read(address, value, error);
    if ((value & mask) !== (expected & mask))
      miss($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic poll_reg(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1,
                          int limit = 400);
    bit [31:0] value;
    longint    start;
    start = fabric_cycle;
    ahb.read(address, value);
    while ((value & mask) !== (expected & mask) && fabric_cycle - start < limit)
      ahb.read(address, value);
    if ((value & mask) !== (expected & mask))
      miss($sformatf("register %h reads %h, expected %h (mask %h) after %0d fabric cycles",
                     address, value, expected, mask, limit));
  endtask

  task automatic wait_applied();
    poll_reg(REG_STATUS, 32'h3, 32'h3);
  endtask

  task automatic configure(bit [5:0] lane_enable, bit [1:0] pattern, bit [6:0] irq_enable);
    ahb.write(REG_LANE_EN, 32'(lane_enable));
    ahb.write(REG_CFA, 32'(pattern));
    ahb.write(REG_IRQ_ENABLE, 32'(irq_enable));
    wait_applied();
  endtask

  task automatic check_errors(bit [6:0] injected);
    bit [6:0] expected;
    expected = injected | (sink.zero_weight_expected ? ERROR_ZERO_WEIGHT : 7'h0);
    poll_reg(REG_ERROR, 32'(expected));
  endtask

  // A clear must be seen in reads within 32 fabric cycles of its data phase
  task automatic clear_errors();
    ahb.write(REG_ERROR, 32'h7f);
    poll_reg(REG_ERROR, 32'h0, '1, 32);
  endtask

  task automatic check_counts();
    for (int k = 0; k < LANES; k++) begin
      poll_reg(REG_DONE + 12'(8 * k), sink.done_count[k]);
      poll_reg(REG_STALL + 12'(8 * k), sink.stall_count[k]);
    end
  endtask

  // ================================================================
  // Stream helpers
  // ================================================================
  function void expect_batch(mfsr_unit units [LANES]);
    for (int lane = 0; lane < LANES; lane++)
      if (units[lane] != null)
        sink.expect_unit(lane, units[lane]);
  endfunction

  function void start_batch(mfsr_unit units [LANES]);
    beat_t beats [$];
    builder.batch(beats, units);
    expect_batch(units);
    source.push_all(beats);
  endfunction

  task automatic wait_done(longint limit = 300_000);
    longint start;
    start = merge_cycle;
    while ((!source.empty() || sink.pending() != 0) && merge_cycle - start < limit) begin
      @(posedge merge_clk);
    end
    if (!source.empty() || sink.pending() != 0)
      miss($sformatf("batch not done: %0d beats to send, %0d %0d %0d %0d %0d %0d beats expected",
                     source.queue.size(), sink.pending_lane(0), sink.pending_lane(1),
                     sink.pending_lane(2), sink.pending_lane(3), sink.pending_lane(4),
                     sink.pending_lane(5)));
    repeat (20)
      @(posedge merge_clk);
  endtask

  // Counts from the call, because beats_sent runs over the whole run
  task automatic wait_sent(int count);
    int start;
    start = source.beats_sent;
    while (source.beats_sent - start < count)
      @(posedge merge_clk);
  endtask

  task automatic run_batch(mfsr_unit units [LANES]);
    start_batch(units);
    wait_done();
  endtask

  function beat_t probe_beat(int lane, bit [1:0] kind);
    beat_t beat;
    beat.data = {8{$urandom}};
    beat.kind = kind;
    beat.dest = 3'(lane);
    beat.last = 0;
    return beat;
  endfunction

  function mfsr_unit make_unit(int x0, int y0, int n, int pattern, int mode, int unsigned salt);
    mfsr_unit unit;
    unit = new(x0, y0, n, $urandom_range(1), $urandom_range(1), pattern, mode, $urandom ^ salt);
    return unit;
  endfunction

  // ================================================================
  // Runs
  // ================================================================
  // Sustained workload on all six lanes
  task automatic run_workload();
    mfsr_unit units [LANES];
    int       rows;
    rows = 9;
    void'($value$plusargs("rows=%d", rows));
    start_run();
    configure(6'h3f, 0, 7'h00);
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = make_unit(512 * lane, 540, rows, 0, RECORDS_TYPICAL, lane);
    measure_rows = rows;
    measuring = 1;
    run_batch(units);
    measuring = 0;
    if (window_start < 0 || window_end <= window_start)
      miss("no throughput window");
    else
      $display("FIGURE pixels_per_kcycle %0d",
               (1000 * (pixels_end - pixels_start)) / (window_end - window_start));
    $display("FIGURE cycles %0d", merge_cycle);
    check_counts();
    check_errors(0);
  endtask

  // Tile edges with offsets at and beyond the clamps
  task automatic run_edges();
    mfsr_unit units [LANES];
    start_run();
    configure(6'h3f, 3, 7'h00);
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 70;
    source.gap_percent = 20;
    units[0] = make_unit(0,    29,   6,  3, RECORDS_CLAMP, 0);
    units[1] = make_unit(3584, 44,   6,  3, RECORDS_CLAMP, 1);
    units[2] = make_unit(1024, 2154, 6,  3, RECORDS_CLAMP, 2);
    units[3] = make_unit(2048, 13,   3,  3, RECORDS_CLAMP, 3);
    units[4] = make_unit(512,  1000, 6,  3, RECORDS_WIDE,  4);
    units[5] = make_unit(3328, 34,   15, 3, RECORDS_CLAMP, 5);
    run_batch(units);
    check_counts();
    check_errors(0);
  endtask

  // First and last rows of units in the first three bands
  task automatic run_bands();
    mfsr_unit units [LANES];
    start_run();
    configure(6'h3f, 1, 7'h00);
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 90;
    units[0] = make_unit(0,    0,    3, 1, RECORDS_TYPICAL, 0);
    units[1] = make_unit(256,  537,  3, 1, RECORDS_TYPICAL, 1);
    units[2] = make_unit(3584, 540,  3, 1, RECORDS_TYPICAL, 2);
    units[3] = make_unit(1792, 1077, 3, 1, RECORDS_TYPICAL, 3);
    units[4] = make_unit(2560, 1080, 6, 1, RECORDS_TYPICAL, 4);
    units[5] = make_unit(3328, 1614, 6, 1, RECORDS_TYPICAL, 5);
    run_batch(units);
    check_counts();
    check_errors(0);

    // Tile row 2 of the short unit follows its first input row, 33. The
    // bottom unit needs tile rows 66 and 67 only, although input row 2144
    // is 32 x 67. Lane 3's unit crosses two tile rows, which turns the
    // record slots over once.
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = null;
    units[2] = make_unit(1536, 36,   36, 1, RECORDS_TYPICAL, 6);
    units[3] = make_unit(2304, 44,   39, 1, RECORDS_TYPICAL, 9);
    units[4] = make_unit(3584, 2139, 6,  1, RECORDS_TYPICAL, 7);
    units[5] = make_unit(0,    2154, 6,  1, RECORDS_CLAMP,   8);
    run_batch(units);
    check_counts();
    check_errors(0);
  endtask

  // Misordered beats
  task automatic run_order();
    mfsr_unit units [LANES];
    beat_t    beats [$];
    int       header_of_lane1;
    int       fifth_sample_of_lane0;
    start_run();
    configure(6'h3f, 2, 7'h00);
    units[0] = make_unit(768,  300, 3, 2, RECORDS_TYPICAL, 0);
    units[1] = make_unit(1280, 300, 3, 2, RECORDS_TYPICAL, 1);
    units[2] = make_unit(2816, 300, 3, 2, RECORDS_TYPICAL, 2);
    builder.batch(beats, units);
    expect_batch(units);

    // Sample beat where lane 1 expects its first records, a record beat
    // inside lane 0's first row, then a record for lane 4 with no unit
    header_of_lane1 = 1;
    beats.insert(header_of_lane1 + 1, probe_beat(1, KIND_SAMPLES));
    fifth_sample_of_lane0 = -1;
    foreach (beats[k])
      if (fifth_sample_of_lane0 < 0 && beats[k].kind == KIND_SAMPLES && beats[k].dest == 0)
        fifth_sample_of_lane0 = k + 4;
    beats.insert(fifth_sample_of_lane0 + 1, probe_beat(0, KIND_RECORDS));
    beats.insert(beats.size() / 2, probe_beat(4, KIND_RECORDS));
    source.push_all(beats);
    wait_done();
    check_counts();
    check_errors(ERROR_ORDER);
    clear_errors();

    // Headers directly after the last input beat of the lane's unit wait
    // for the lane to go idle, with the sink slow so that the lane is
    // still busy. Lane 3's header arrives while lane 3 is computing.
    sink.ready_mode    = READY_RANDOM;
    sink.ready_percent = 30;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        units[lane] = (lane == 0 || (lane == 3 && round > 0))
                    ? make_unit(256 * round + 1024 * lane, 600 + 3 * round, 3, 2,
                                RECORDS_TYPICAL, lane)
                    : null;
      start_batch(units);
    end
    wait_done();
    sink.ready_mode = READY_ALWAYS;
    check_counts();
    check_errors(0);

    // Header one beat before the last input beat of the lane's unit
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = (lane == 1) ? make_unit(2048, 606, 3, 2, RECORDS_TYPICAL, 1) : null;
    builder.batch(beats, units);
    expect_batch(units);
    beats.insert(beats.size() - 1, builder.header_beat(1, make_unit(0, 0, 3, 2, RECORDS_TYPICAL, 9)));
    source.push_all(beats);
    wait_done();
    check_counts();
    check_errors(ERROR_ORDER);
    clear_errors();

    // Header for a lane during its unit
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = (lane == 0) ? make_unit(1792, 303, 3, 2, RECORDS_TYPICAL, 0) : null;
    builder.batch(beats, units);
    expect_batch(units);
    beats.insert(beats.size() / 2, builder.header_beat(0, make_unit(0, 0, 3, 2, RECORDS_TYPICAL, 9)));
    source.push_all(beats);
    wait_done();
    check_counts();
    check_errors(ERROR_ORDER);
  endtask

  // Lane disabled in the middle of its unit
  task automatic run_disable();
    mfsr_unit units [LANES];
    beat_t    beats [$];
    start_run();
    configure(6'h3f, 2, 7'h00);
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = make_unit(256 * lane, 700, 3, 2, RECORDS_TYPICAL, lane);
    builder.batch(beats, units);
    expect_batch(units);
    source.push_all(beats);
    wait_sent(beats.size() / 3);
    ahb.write(REG_LANE_EN, 32'h3b);
    wait_done();
    check_errors(0);
    poll_reg(REG_STATUS, 32'h3, 32'h3f03);
    check_reg(REG_LANE_EN, 32'h3b);

    // Beats for the disabled lane after its unit ended are dropped
    source.push(builder.header_beat(2, units[2]));
    source.push(probe_beat(2, KIND_RECORDS));
    source.push(probe_beat(2, KIND_SAMPLES));
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = (lane < 2) ? make_unit(2048 + 256 * lane, 900, 3, 2, RECORDS_TYPICAL, lane)
                               : null;
    run_batch(units);
    check_counts();
    check_errors(ERROR_DISABLED);
  endtask

  // Frame 3 of lane 0's input row y0 + r + 4 is held back at each row
  // turnaround r, then released a given number of output beats before the
  // end of output row r at the port, plus a few cycles. A negative lead
  // releases it 400 cycles after the row has ended, and the lane must
  // stall at the turnaround until then.
  task automatic late_rows();
    mfsr_late_unit late;
    mfsr_unit      units [LANES];
    beat_t         beats [$];
    int            holds [$];
    int            lead_beats [8] = '{6, 3, 2, 1, 0, 1, -1, 2};
    int            lead_cycles [8] = '{0, 0, 7, 18, 0, 29, 0, 11};
    int            samples;
    int            next;
    longint        base;

    sink.ready_mode = READY_ALWAYS;
    source.gap_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      late = new(256 * lane, 1500, 9, lane & 1, lane >> 1 & 1, 0, RECORDS_TYPICAL,
                 $urandom ^ lane);
      units[lane] = late;
    end
    builder.batch(beats, units);
    expect_batch(units);

    // First frame 3 beat of input rows y0 + 4 onwards
    samples = 0;
    foreach (beats[k])
      if (beats[k].dest == 0 && beats[k].kind == KIND_SAMPLES) begin
        if (samples % 64 == 48 && samples / 64 >= 7)
          holds.push_back(k);
        samples++;
      end

    base = sink.beats_seen[0];
    next = 0;
    foreach (holds[r]) begin
      int row_end;
      for (int k = next; k < holds[r]; k++)
        source.push(beats[k]);
      next = holds[r];
      row_end = UNIT_COLUMNS * (r + 1) / 3;
      while (!source.empty()
             || sink.beats_seen[0] - base < row_end - (lead_beats[r] > 0 ? lead_beats[r] : 0))
        @(posedge merge_clk);
      if (lead_beats[r] < 0) begin
        repeat (400)
          @(posedge merge_clk);
        if (sink.beats_seen[0] - base > row_end)
          miss($sformatf("lane 0 went past output row %0d without input row %0d of frame 3",
                         r, units[0].y0 + r + 4));
      end
      repeat (lead_cycles[r])
        @(posedge merge_clk);
    end
    for (int k = next; k < beats.size(); k++)
      source.push(beats[k]);
    wait_done();
  endtask

  // Long output back-pressure with exact port counts
  task automatic run_stall();
    mfsr_unit units [LANES];
    int       full_lane;
    start_run();
    configure(6'h3f, 0, 7'h3f);
    sink.ready_mode    = READY_LONG;
    sink.long_low      = 1500;
    sink.long_high     = 400;
    sink.ready_percent = 50;
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = make_unit(256 * lane, 1200, 3, 0, RECORDS_TYPICAL, lane);
    run_batch(units);
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = (lane == 0 || lane == 3) ? make_unit(1536 + 256 * lane, 1203, 3, 0,
                                                         RECORDS_TYPICAL, lane) : null;
    run_batch(units);
    check_counts();
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d done %0d stalls %0d", lane, sink.done_count[lane], sink.stall_count[lane]);
    check_errors(0);
    poll_reg(REG_IRQ_STATUS, 32'h3f, 32'h3f);
    if (irq !== 1'b1)
      miss("irq low with unit-done bits enabled");
    ahb.write(REG_IRQ_STATUS, 32'h3f);
    poll_reg(REG_IRQ_STATUS, 32'h0);
    repeat (10)
      @(posedge fabric_clk);
    if (irq !== 1'b0)
      miss("irq high after IRQ_STATUS cleared");

    late_rows();
    check_counts();
    check_errors(0);

    // Full band
    // A unit of a whole band takes 19 tile rows of records, so the
    // count of stored record tile rows runs past 16.
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = null;
    full_lane = $urandom_range(LANES - 1);
    units[full_lane] = make_unit(256 * $urandom_range(14), 540 * $urandom_range(3), 540, 0,
                                 RECORDS_TYPICAL, 10);
    watchdog_limit = merge_cycle + 2_000_000;
    start_batch(units);
    wait_done(1_900_000);
    check_counts();
    check_errors(0);
  endtask

  // Each reset alone and both together in mid-traffic
  task automatic run_resets();
    mfsr_unit  units [LANES];
    beat_t     beats [$];
    bit [31:0] value;

    start_run();
    configure(6'h3f, 1, 7'h00);

    // Merge reset alone, with a configuration write while it is held
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = make_unit(256 * lane, 100, 3, 1, RECORDS_TYPICAL, lane);
    start_batch(units);
    wait_sent(200);
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = make_unit(256 * lane, 103, 3, 2, RECORDS_TYPICAL, lane);
    builder.batch(release_beats, units);
    fork
      pulse_reset(1, 0, 40);
      begin
        repeat (8)
          @(posedge fabric_clk);
        ahb.write(REG_CFA, 32'h2);
        check_reg(REG_CFA, 32'h2);
        check_reg(REG_STATUS, 32'h0, 32'h3);
      end
    join
    expect_batch(units);
    @(posedge fabric_clk);
    ahb.read_now(REG_ID, value);
    if (value !== ID_VALUE)
      miss($sformatf("ID reads %h in the first cycle after a merge reset", value));
    check_reg(REG_IRQ_STATUS, 32'h0);
    wait_done();
    wait_applied();
    check_reg(REG_CFA, 32'h2);
    check_counts();
    check_errors(0);

    // Fabric reset alone: units in progress finish
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = make_unit(256 * lane, 106, 3, 2, RECORDS_TYPICAL, lane);
    start_batch(units);
    wait_sent(600);
    fork
      pulse_reset(0, 1);
      begin
        repeat (6)
          @(posedge fabric_clk);
        ahb.write(REG_CFA, 32'h1);
        ahb.write(REG_LANE_EN, 32'h3f);
      end
    join
    ahb.write_now(REG_IRQ_ENABLE, 32'h7f);
    check_reg(REG_IRQ_ENABLE, 32'h0);
    check_reg(REG_LANE_EN, 32'h0);
    check_reg(REG_CFA, 32'h0);
    wait_done();
    wait_applied();
    check_counts();
    check_errors(0);

    // Both together, with a header waiting in the first cycle after
    configure(6'h3f, 3, 7'h00);
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = make_unit(256 * lane, 109, 3, 3, RECORDS_TYPICAL, lane);
    start_batch(units);
    wait_sent(400);
    release_beats.push_back(builder.header_beat(0, units[0]));
    pulse_reset(1, 1);
    wait_done();
    check_reg(REG_LANE_EN, 32'h0);
    check_errors(ERROR_DISABLED);

    // Fabric reset alone with the lanes idle, written at the first edge
    // that is out of reset
    pulse_reset(0, 1);
    repeat (2)
      @(posedge fabric_clk);
    ahb.write_now(REG_CFA, 32'h2);
    check_reg(REG_CFA, 32'h2);
    wait_applied();
    configure(6'h07, 0, 7'h00);
    check_errors(ERROR_DISABLED);
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = (lane < 3) ? make_unit(256 * lane, 112, 3, 0, RECORDS_TYPICAL, lane) : null;
    run_batch(units);
    check_counts();
    check_errors(ERROR_DISABLED);
  endtask

  // Minimum-length resets swept over the transfer between the clocks
  task automatic run_reset_min();
    mfsr_unit        units [LANES];
    mfsr_steady_unit steady;
    int              sweep;
    sweep = 48;
    start_run();
    configure(6'h01, 0, 7'h00);

    for (int delay = 0; delay < sweep; delay++) begin
      bit [5:0] lane_enable;
      bit [1:0] pattern;
      lane_enable = 6'(delay & 1);
      pattern     = 2'(delay);
      ahb.write(REG_LANE_EN, 32'(lane_enable));
      ahb.write(REG_CFA, 32'(pattern));
      repeat (delay)
        @(posedge merge_clk);
      pulse_reset(1, 0);
      @(posedge fabric_clk);
      ahb.write_now(REG_CFA, 32'(2'(~pattern)));
      wait_applied();
      check_reg(REG_LANE_EN, 32'(lane_enable));
      check_reg(REG_CFA, 32'(2'(~pattern)));
      source.push(probe_beat(0, KIND_RECORDS));
      check_errors(lane_enable[0] ? ERROR_ORDER : ERROR_DISABLED);
      clear_errors();
    end

    // Merge resets while lane 0 drops a burst of records, so that an
    // order pulse is in the lane when the reset reaches it
    for (int delay = 0; delay < 4; delay++) begin
      repeat (12)
        source.push(probe_beat(0, KIND_RECORDS));
      repeat (16 + 5 * delay)
        @(posedge merge_clk);
      pulse_reset(1, 0);
      ahb.write(REG_LANE_EN, 32'h01);
      wait_applied();
      source.push(probe_beat(0, KIND_RECORDS));
      check_errors(ERROR_ORDER);
      clear_errors();
    end

    // The header after each fabric reset waits for the new image, which
    // disables lane 0
    for (int delay = 0; delay < sweep; delay++) begin
      source.push(probe_beat(1, KIND_RESERVED));
      ahb.write(REG_LANE_EN, 32'h01);
      repeat (delay)
        @(posedge merge_clk);
      pulse_reset(0, 1);
      source.push(builder.header_beat(0, make_unit(512, 90, 3, 0, RECORDS_TYPICAL, 3)));
      wait_applied();
      check_reg(REG_LANE_EN, 32'h0);
      source.push(probe_beat(0, KIND_RECORDS));
      check_errors(ERROR_KIND | ERROR_DISABLED);
      clear_errors();
    end

    for (int delay = 0; delay < 8; delay++) begin
      ahb.write(REG_LANE_EN, 32'h3f);
      repeat (3 * delay)
        @(posedge merge_clk);
      pulse_reset(1, 1);
      wait_applied();
      check_reg(REG_LANE_EN, 32'h0);
      check_errors(0);
    end

    // LANE_EN written again while the transfer of its first write runs,
    // then IRQ_ENABLE in the next cycle. STATUS.APPLIED may only read 1
    // once both second values are in effect, which lane 5's header and
    // irq show.
    configure(6'h1f, 0, 7'h00);
    for (int delay = 0; delay < 24; delay++) begin
      bit irq_on;
      irq_on = delay[0];
      ahb.write(REG_LANE_EN, 32'h3f);
      repeat (delay)
        @(posedge fabric_clk);
      ahb.write_now(REG_LANE_EN, 32'h1f);
      ahb.write_now(REG_IRQ_ENABLE, irq_on ? 32'h40 : 32'h00);
      wait_applied();
      source.push(builder.header_beat(5, make_unit(1280, 10, 3, 0, RECORDS_TYPICAL, 5)));
      check_errors(ERROR_DISABLED);
      poll_reg(REG_IRQ_STATUS, 32'h40, 32'h40);
      repeat (12)
        @(posedge fabric_clk);
      if (irq !== irq_on)
        miss($sformatf("irq %b with IRQ_ENABLE.6 %b after a write %0d cycles into a transfer",
                       irq, irq_on, delay));
      clear_errors();
      ahb.write(REG_IRQ_STATUS, 32'h7f);
      poll_reg(REG_IRQ_STATUS, 32'h0);
    end
    check_reg(REG_LANE_EN, 32'h1f);

    configure(6'h01, 2, 7'h00);
    steady = new(1024, 333, 3, $urandom_range(1), $urandom_range(1), 2, RECORDS_TYPICAL,
                 $urandom);
    units[0] = steady;
    pace_lane = 0;
    turn_checked = 0;
    run_batch(units);
    pace_lane = -1;
    if (pace_checked < 200)
      miss($sformatf("only %0d beats paced", pace_checked));
    if (turn_checked != steady.n - 1)
      miss($sformatf("%0d row turnarounds timed, %0d expected", turn_checked, steady.n - 1));
    check_counts();
    check_errors(0);
  endtask

  // Protocol errors and register access
  task automatic run_errors();
    mfsr_unit  units [LANES];
    beat_t     beats [$];
    bit [31:0] value;
    bit [11:0] unlisted [8] = '{12'h01C, 12'h050, 12'h054, 12'h05C, 12'h100, 12'h804, 12'h7FC,
                                12'hFFC};
    start_run();

    // Reset values and identification
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_LANE_EN, 32'h0);
    check_reg(REG_CFA, 32'h0);
    check_reg(REG_IRQ_ENABLE, 32'h0);
    poll_reg(REG_STATUS, 32'h3);
    check_reg(REG_IRQ_STATUS, 32'h0);
    check_reg(REG_ERROR, 32'h0);
    for (int k = 0; k < LANES; k++) begin
      check_reg(REG_DONE + 12'(8 * k), 32'h0);
      check_reg(REG_STALL + 12'(8 * k), 32'h0);
    end
    if (irq !== 1'b0)
      miss("irq high after reset");

    // Field widths, sub-word writes and read-only registers
    ahb.write(REG_LANE_EN, 32'hffff_ffff);
    check_reg(REG_LANE_EN, 32'h3f);
    ahb.write(REG_CFA, 32'hffff_ffff);
    check_reg(REG_CFA, 32'h3);
    ahb.write(REG_IRQ_ENABLE, 32'hffff_ffff);
    check_reg(REG_IRQ_ENABLE, 32'h7f);
    ahb.write(REG_LANE_EN, 32'h0000_002a, 3'd0);
    check_reg(REG_LANE_EN, 32'h2a);
    ahb.write(REG_CFA, 32'h0000_0002, 3'd1);
    check_reg(REG_CFA, 32'h2);
    ahb.write(REG_ID, 32'h0, 3'd2, 1);
    ahb.write(REG_STATUS, 32'hffff_ffff, 3'd2, 1);
    ahb.write(REG_DONE, 32'hffff_ffff, 3'd2, 1);
    ahb.write(REG_STALL + 12'h28, 32'hffff_ffff, 3'd2, 1);
    foreach (unlisted[k])
      ahb.write(unlisted[k], 32'hffff_ffff, 3'd2, 1);
    foreach (unlisted[k])
      check_reg(unlisted[k], 32'h0, '1, 1);
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_LANE_EN, 32'h2a);
    check_reg(REG_CFA, 32'h2);
    check_reg(REG_IRQ_ENABLE, 32'h7f);
    check_reg(REG_DONE, 32'h0);
    check_reg(REG_STALL + 12'h28, 32'h0);
    check_reg(REG_ERROR, 32'h0);
    check_reg(REG_IRQ_STATUS, 32'h0);

    // Each error alone, cleared one bit at a time, with the interrupt
    configure(6'h1f, 0, 7'h40);
    source.push(probe_beat(6, KIND_HEADER));
    source.push(probe_beat(7, KIND_RECORDS));
    check_errors(ERROR_DEST);
    poll_reg(REG_IRQ_STATUS, 32'h40);
    if (irq !== 1'b1)
      miss("irq low with an error enabled");

    // irq is held low while STATUS.APPLIED is 0, from the edge after the
    // data phase of a write, so a cleared enable or status bit never
    // leaves it high
    for (int step = 0; step < 4; step++) begin
      case (step)
        0:       ahb.write(REG_IRQ_ENABLE, 32'h40);
        1:       ahb.write(REG_IRQ_ENABLE, 32'h00);
        2:       ahb.write(REG_LANE_EN, 32'h1f);
        default: ahb.write(REG_IRQ_STATUS, 32'h40);
      endcase
      for (int cycle = 1; cycle <= (step[0] ? 40 : 1); cycle++) begin
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        if (irq !== 1'b0)
          miss($sformatf("irq high %0d fabric cycles after write %0d", cycle, step));
      end
      if (step < 3) begin
        ahb.write(REG_IRQ_ENABLE, 32'h40);
        wait_applied();
        repeat (10)
          @(posedge fabric_clk);
        if (irq !== 1'b1)
          miss("irq low with an error enabled");
      end
    end

    ahb.write(REG_ERROR, 32'h0);
    ahb.write(REG_ERROR, 32'(~ERROR_DEST));
    check_errors(ERROR_DEST);
    clear_errors();
    ahb.write(REG_IRQ_STATUS, 32'h40);
    poll_reg(REG_IRQ_STATUS, 32'h0);
    repeat (10)
      @(posedge fabric_clk);
    if (irq !== 1'b0)
      miss("irq high after IRQ_STATUS cleared");

    source.push(probe_beat(0, KIND_RESERVED));
    check_errors(ERROR_KIND);
    clear_errors();

    source.push(probe_beat(5, KIND_SAMPLES));
    check_errors(ERROR_DISABLED);
    clear_errors();

    source.push(probe_beat(4, KIND_SAMPLES));
    check_errors(ERROR_ORDER);
    clear_errors();

    // Illegal headers leave the lane idle
    begin
      int bad [5][2] = '{'{16, 3}, '{0, 0}, '{32, 4}, '{64, 543}, '{96, 1023}};
      foreach (bad[k]) begin
        beat_t beat;
        beat = probe_beat(3, KIND_HEADER);
        beat.data[63:0] = header_word(bad[k][0], 200, bad[k][1], 0, 0);
        source.push(beat);
      end
    end
    check_errors(ERROR_HEADER);
    poll_reg(REG_STATUS, 32'h3, 32'h3f03);
    clear_errors();
    ahb.write(REG_IRQ_STATUS, 32'h7f);
    poll_reg(REG_IRQ_STATUS, 32'h0);

    // Legal units after the errors, one with a framing mismatch and one
    // with zero weight everywhere
    for (int lane = 0; lane < LANES; lane++)
      units[lane] = null;
    units[1] = make_unit(512,  400, 3, 0, RECORDS_TYPICAL, 1);
    units[2] = make_unit(1024, 400, 3, 0, RECORDS_ZERO,    2);
    units[3] = make_unit(1536, 400, 3, 0, RECORDS_TYPICAL, 3);
    builder.batch(beats, units);
    expect_batch(units);
    if (!sink.zero_weight_expected)
      miss("zero-weight unit has weight");
    begin
      int lane1_rows;
      lane1_rows = 0;
      foreach (beats[k])
        if (beats[k].dest == 1 && beats[k].kind == KIND_SAMPLES) begin
          if (beats[k].last)
            lane1_rows++;
          if (lane1_rows == 1 && beats[k].last)
            beats[k].last = 0;
          else if (lane1_rows == 3 && !beats[k].last && k % 7 == 0)
            beats[k].last = 1;
        end
    end
    source.push_all(beats);
    wait_done();
    check_counts();
    check_errors(ERROR_FRAMING | ERROR_ZERO_WEIGHT);
    poll_reg(REG_IRQ_STATUS, 32'h4e);
  endtask

  // ================================================================
  // AHB-Lite ERROR response
  // ================================================================
  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;

  bit [31:0]   listed_words [32];
  logic [31:0] bus_data;

  function automatic bit [31:0] expected_read(bit [11:0] address);
    return listed(address) ? listed_words[address[6:2]] : 32'h0;
  endfunction

  task automatic check_listed();
    for (int word = 0; word < 32; word++)
      if (listed(12'(4 * word)))
        check_reg(12'(4 * word), listed_words[word]);
  endtask

  // One cycle of direct drive from just after a rising edge, with the
  // response expected in it. stall lowers ahb_hready for the cycle.
  task automatic bus(bit select, bit [1:0] trans, bit write, bit [11:0] address, bit [31:0] data,
                     int expected, bit stall = 0);
    logic ready;
    logic response;
    #0.1;
    hready_low = stall;
    ahb.drive(select, trans, write, address, data, ready, response, bus_data);
    if (ready !== (expected != RESPONSE_FIRST) || response !== (expected != RESPONSE_OKAY))
      miss($sformatf("bus cycle at %h: hreadyout %b hresp %b, expected %b %b", address, ready,
                     response, expected != RESPONSE_FIRST, expected != RESPONSE_OKAY));
  endtask

  task automatic check_bus_data(bit [31:0] expected, string what);
    if (bus_data !== expected)
      miss($sformatf("%s reads %h, expected %h", what, bus_data, expected));
  endtask

  // Holds a fabric reset for its minimum length with an unlisted write
  // presented in every cycle, then releases it just after a fabric edge
  task automatic hold_fabric_reset();
    while (fabric_reset_edges < FABRIC_RESET_CYCLES
           || merge_cycle - fabric_reset_start < MERGE_RESET_CYCLES)
      bus(1, HTRANS_NONSEQ, 1, 12'h050, 32'hffff_ffff, RESPONSE_OKAY);
    #0.1;
    fabric_rst_n = 1;
  endtask

  task automatic run_ahb_error();
    bit [11:0] boundary [10] = '{REG_ID, REG_IRQ_ENABLE, REG_ERROR, 12'h01C, REG_DONE, 12'h04C,
                                 12'h050, 12'h7FC, 12'h800, 12'hFFC};
    real       phase [2] = '{0.7, 1.9};
    bit [31:0] value;
    longint    start;
    start_run();
    configure(6'h1f, 1, 7'h15);
    source.push(probe_beat(6, KIND_HEADER));
    check_errors(ERROR_DEST);
    poll_reg(REG_IRQ_STATUS, 32'h40);
    listed_words = '{0: ID_VALUE, 1: 32'h1f, 2: 32'h1, 3: 32'h3, 4: 32'h40, 5: 32'h15, 6: 32'h01,
                     default: 32'h0};

    // Every word at a rotating byte offset, then the boundaries at each
    check_listed();
    for (int word = 0; word < 1024; word++)
      check_reg({10'(word), 2'(word)}, expected_read({10'(word), 2'b00}), '1,
                !listed({10'(word), 2'b00}));
    foreach (boundary[k])
      for (int offset = 1; offset < 4; offset++)
        check_reg(boundary[k] + 12'(offset), expected_read(boundary[k]), '1, !listed(boundary[k]));

    // Unlisted writes change no register and start no transfer
    for (int word = 0; word < 1024; word++)
      if (!listed({10'(word), 2'b00})) begin
        ahb.write({10'(word), 2'(word + 1)}, 32'hffff_ffff, 3'd2, 1);
        ahb.read_now(REG_STATUS, value);
        if (value[0] !== 1'b1)
          miss($sformatf("STATUS.APPLIED 0 after an unlisted write to %h", {10'(word), 2'(word + 1)}));
      end

    // Boundary writes at each byte offset. ERROR gets zeros, read-only
    // words answer ERROR and ignore theirs.
    foreach (boundary[k])
      for (int offset = 0; offset < 4; offset++)
        ahb.write(boundary[k] + 12'(offset), boundary[k] == REG_ERROR ? 32'h0 : 32'hffff_ff80 | offset,
                  3'd2, error_expected(1, boundary[k]));
    listed_words[5] = 32'h03;
    wait_applied();
    repeat (40)
      @(posedge fabric_clk);
    check_listed();

    // Address phases not taken: IDLE, BUSY, hsel 0, ahb_hready low
    @(posedge fabric_clk);
    bus(1, HTRANS_IDLE,   1, 12'h01C, 32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_BUSY,   1, 12'h050, 32'hffff_ffff, RESPONSE_OKAY);
    bus(0, HTRANS_NONSEQ, 1, 12'hFFC, 32'hffff_ffff, RESPONSE_OKAY);
    bus(0, HTRANS_SEQ,    0, 12'h800, 32'hffff_ffff, RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 0, 12'h7FC, 32'hffff_ffff, RESPONSE_OKAY, 1);
    bus(1, HTRANS_NONSEQ, 0, 12'h7FC, 32'h0,         RESPONSE_OKAY, 1);
    bus(1, HTRANS_NONSEQ, 0, 12'h7FC, 32'h0,         RESPONSE_OKAY);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_FIRST);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_SECOND);
    bus(1, HTRANS_BUSY,   0, 12'h01C, 32'h0,         RESPONSE_OKAY);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);

    // Unlisted write, then unlisted write held through the first cycle
    bus(1, HTRANS_NONSEQ, 1, 12'h01C, 32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, 12'h050, 32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, 12'h050, 32'hffff_ffff, RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'hffff_ffff, RESPONSE_FIRST);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);

    // Unlisted read, then ID
    bus(1, HTRANS_NONSEQ, 0, 12'h7FC, 32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'h0,         RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'h0,         RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
    check_bus_data(ID_VALUE, "ID after an ERROR response");

    // Unlisted write, then a LANE_EN write and a read of it in its data phase
    bus(1, HTRANS_NONSEQ, 1, 12'h800,      32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_LANE_EN,  32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, REG_LANE_EN,  32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 0, REG_LANE_EN,  32'h0000_0009, RESPONSE_OKAY);
    bus(0, HTRANS_IDLE,   0, 12'h000,      32'h0,         RESPONSE_OKAY);
    check_bus_data(32'h09, "LANE_EN after an ERROR response");
    listed_words[1] = 32'h09;

    // CFA write, then unlisted read. ID read, then unlisted read.
    bus(1, HTRANS_NONSEQ, 1, REG_CFA, 32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 0, 12'h01C, 32'h2,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 0, 12'hFFC, 32'h0,         RESPONSE_OKAY);
    check_bus_data(ID_VALUE, "ID after an ERROR response");
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_FIRST);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
    listed_words[2] = 32'h2;

    // Burst across the end of the map, ended with IDLE in the second cycle
    bus(1, HTRANS_NONSEQ, 0, 12'h048, 32'h0, RESPONSE_OKAY);
    bus(1, HTRANS_SEQ,    0, 12'h04C, 32'h0, RESPONSE_OKAY);
    bus(1, HTRANS_SEQ,    0, 12'h050, 32'h0, RESPONSE_OKAY);
    bus(1, HTRANS_SEQ,    0, 12'h054, 32'h0, RESPONSE_FIRST);
    bus(1, HTRANS_IDLE,   0, 12'h054, 32'h0, RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, RESPONSE_OKAY);

    // IRQ_ENABLE write presented in the first cycle and withdrawn in the
    // second, then an unlisted one deselected in the second
    bus(1, HTRANS_NONSEQ, 1, 12'h01C,        32'h0,  RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE, 32'h7f, RESPONSE_FIRST);
    bus(1, HTRANS_IDLE,   1, REG_IRQ_ENABLE, 32'h7f, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 1, 12'h050,        32'h7f, RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE, 32'h7f, RESPONSE_FIRST);
    bus(0, HTRANS_NONSEQ, 1, 12'h050,        32'h7f, RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000,        32'h7f, RESPONSE_OKAY);
    wait_applied();
    check_listed();

    // STATUS.APPLIED falls with a listed write, and an unlisted write at
    // any point of the transfer that carries it changes neither the
    // register nor the time by which it is applied
    ahb.write(REG_CFA, 32'h3);
    ahb.read_now(REG_STATUS, value);
    if (value[0] !== 1'b0)
      miss("STATUS.APPLIED 1 directly after a write");
    for (int delay = 0; delay < 24; delay++) begin
      wait_applied();
      ahb.write(REG_CFA, 32'(delay));
      start = fabric_cycle;
      repeat (delay)
        @(posedge fabric_clk);
      ahb.write_now(12'h050 + 12'(4 * delay), 32'hffff_ffff, 1);
      poll_reg(REG_STATUS, 32'h1, 32'h1, 32 - int'(fabric_cycle - start));
      ahb.write_now(12'hFFC, 32'hffff_ffff, 1);
      ahb.read_now(REG_STATUS, value);
      if (value[0] !== 1'b1)
        miss($sformatf("STATUS.APPLIED 0 after an unlisted write %0d cycles into a transfer", delay));
      check_reg(REG_CFA, 32'(delay & 3));
    end
    listed_words[2] = 32'h3;
    check_listed();

    // Unlisted read at each of the first three edges after a fabric
    // reset. Only the third is out of reset.
    for (int taken = 1; taken <= 3; taken++) begin
      @(posedge fabric_clk);
      #0.1;
      fabric_rst_n = 0;
      hold_fabric_reset();
      repeat (taken - 1)
        bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
      bus(1, HTRANS_NONSEQ, 0, 12'h01C, 32'h0, RESPONSE_OKAY);
      bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, taken == 3 ? RESPONSE_FIRST : RESPONSE_OKAY);
      bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, taken == 3 ? RESPONSE_SECOND : RESPONSE_OKAY);
      bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, RESPONSE_OKAY);
    end

    // Fabric reset asserted in the first or the second ERROR cycle,
    // before and after its falling edge
    for (int cycle = 1; cycle <= 2; cycle++)
      foreach (phase[k]) begin
        wait_applied();
        @(posedge fabric_clk);
        bus(1, HTRANS_NONSEQ, 1, 12'h050, 32'h0, RESPONSE_OKAY);
        if (cycle == 1)
          fork
            #(phase[k]) fabric_rst_n = 0;
          join_none
        bus(1, HTRANS_NONSEQ, 0, 12'h01C, 32'hffff_ffff, RESPONSE_FIRST);
        if (cycle == 2)
          fork
            #(phase[k]) fabric_rst_n = 0;
          join_none
        bus(1, HTRANS_NONSEQ, 0, 12'h01C, 32'hffff_ffff,
            cycle == 1 ? RESPONSE_OKAY : RESPONSE_SECOND);
        hold_fabric_reset();
        repeat (2)
          bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
        bus(1, HTRANS_NONSEQ, 1, 12'h01C, 32'h0, RESPONSE_OKAY);
        bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'h0, RESPONSE_FIRST);
        bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'h0, RESPONSE_SECOND);
        bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, RESPONSE_OKAY);
        check_bus_data(ID_VALUE, "ID after a fabric reset in an ERROR response");
      end

    // Registers after the resets, then W1C clears at byte offsets
    wait_applied();
    listed_words[1] = 32'h0;
    listed_words[2] = 32'h0;
    listed_words[5] = 32'h0;
    check_listed();
    ahb.write(REG_ERROR + 12'd3, 32'(ERROR_DEST));
    poll_reg(REG_ERROR, 32'h0, '1, 32);
    ahb.write(REG_IRQ_STATUS + 12'd2, 32'h40);
    poll_reg(REG_IRQ_STATUS, 32'h0, '1, 32);
    listed_words[4] = 32'h0;
    listed_words[6] = 32'h0;
    check_listed();

    read_only_writes();
  endtask

  // ================================================================
  // Read-only writes
  // ================================================================
  localparam bit [2:0] SIZE_WORD    = 3'd2;
  localparam bit [2:0] BURST_SINGLE = 3'd0;
  localparam bit [3:0] PROT_DATA    = 4'b0011;

  // STATUS, ID and the writable registers against the model, read back
  // to back from just after a rising edge
  task automatic check_unchanged(string after);
    int word [7] = '{3, 0, 1, 2, 4, 5, 6};
    for (int k = 0; k <= 7; k++) begin
      if (k < 7)
        bus(1, HTRANS_NONSEQ, 0, 12'(4 * word[k]), 32'h0, RESPONSE_OKAY);
      else
        bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
      if (k > 0 && bus_data !== listed_words[word[k - 1]])
        miss($sformatf("register %h reads %h after %s, expected %h", 12'(4 * word[k - 1]), bus_data,
                       after, listed_words[word[k - 1]]));
    end
  endtask

  // Over 56 steps every hsize up to a word, every hburst and hprot and
  // both hmastlock values appear
  function automatic void vary_attributes(int step);
    ahb.attributes(3'(step % 3), 3'(step / 3 % 8), 4'(5 * step % 16), step / 2 % 2 == 1);
  endfunction

  task automatic read_only_writes();
    bit [11:0] read_only_words [14];
    bit [11:0] writable_words [5] = '{REG_LANE_EN, REG_CFA, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                                      REG_ERROR};
    bit [31:0] stored_bits [5] = '{32'h3f, 32'h3, 32'h0, 32'h7f, 32'h0};
    real       phase [2] = '{0.7, 1.9};
    bit [31:0] value;
    bit [31:0] data;
    bit [11:0] address;
    longint    start;
    int        step;

    read_only_words[0] = REG_ID;
    read_only_words[1] = REG_STATUS;
    for (int k = 0; k < 12; k++)
      read_only_words[k + 2] = REG_DONE + 12'(4 * k);

    // Error flags set again, so that a stray clear would show
    source.push(probe_beat(6, KIND_HEADER));
    check_errors(ERROR_DEST);
    poll_reg(REG_IRQ_STATUS, 32'h40);
    listed_words[4] = 32'h40;
    listed_words[6] = 32'h01;

    // Writable words at every byte offset: OKAY, stored, and APPLIED
    // cleared. The write-one-to-clear words get zeros.
    step = 0;
    for (int offset = 0; offset < 4; offset++)
      foreach (writable_words[k]) begin
        data = stored_bits[k] == 0 ? 32'h0 : $urandom;
        wait_applied();
        vary_attributes(step);
        ahb.write(writable_words[k] + 12'(offset), data, 3'(step % 3));
        ahb.read_now(REG_STATUS, value);
        if (value[0] !== 1'b0)
          miss($sformatf("STATUS.APPLIED 1 directly after a write to %h",
                         writable_words[k] + 12'(offset)));
        if (stored_bits[k] != 0)
          listed_words[writable_words[k][6:2]] = data & stored_bits[k];
        step++;
      end
    ahb.attributes(SIZE_WORD, BURST_SINGLE, PROT_DATA, 0);
    wait_applied();
    check_unchanged("writes to the writable words");

    // Every read-only word at every byte offset, read with OKAY and
    // written with ERROR under varied attributes
    step = 0;
    foreach (read_only_words[k])
      for (int offset = 0; offset < 4; offset++) begin
        address = read_only_words[k] + 12'(offset);
        vary_attributes(step);
        check_reg(address, listed_words[address[6:2]]);
        ahb.write(address, 32'hffff_ffff, 3'(step % 3), 1);
        ahb.attributes(SIZE_WORD, BURST_SINGLE, PROT_DATA, 0);
        check_unchanged($sformatf("a write to %h", address));
        step++;
      end

    // Read-only writes not taken: IDLE, BUSY, hsel 0 and ahb_hready low,
    // within a locked burst
    ahb.attributes(SIZE_WORD, 3'd1, 4'b1111, 1);
    @(posedge fabric_clk);
    bus(1, HTRANS_IDLE,   1, REG_ID,             32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_BUSY,   1, REG_STATUS,         32'hffff_ffff, RESPONSE_OKAY);
    bus(0, HTRANS_NONSEQ, 1, REG_DONE,           32'hffff_ffff, RESPONSE_OKAY);
    bus(0, HTRANS_SEQ,    1, REG_STALL + 12'h28, 32'hffff_ffff, RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_STALL,          32'hffff_ffff, RESPONSE_OKAY, 1);
    bus(1, HTRANS_SEQ,    1, REG_STALL,          32'hffff_ffff, RESPONSE_OKAY, 1);
    bus(1, HTRANS_SEQ,    1, REG_STALL,          32'hffff_ffff, RESPONSE_OKAY);
    bus(1, HTRANS_BUSY,   1, REG_STALL + 12'h04, 32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_BUSY,   1, REG_STALL + 12'h04, 32'hffff_ffff, RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000,            32'h0,         RESPONSE_OKAY);
    ahb.attributes(SIZE_WORD, BURST_SINGLE, PROT_DATA, 0);
    check_unchanged("read-only writes not taken");

    // Read-only writes next to unmapped writes and reads, in both orders
    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, 12'h01C,           32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, 12'h01C,           32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 1, REG_DONE + 12'h10, 32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, REG_DONE + 12'h10, 32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 0, 12'h050,           32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 0, 12'h050,           32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 1, REG_ID,            32'h0,         RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, REG_ID,            32'h0,         RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000,           32'hffff_ffff, RESPONSE_FIRST);
    bus(0, HTRANS_IDLE,   0, 12'h000,           32'hffff_ffff, RESPONSE_SECOND);
    check_unchanged("read-only writes next to unmapped transfers");

    // Read-only writes back to back, the second to STATUS twice, then a
    // read of STATUS
    bus(1, HTRANS_NONSEQ, 1, REG_DONE + 12'h14, 32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'h0,         RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'h0,         RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 0, REG_STATUS,        32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 0, REG_STATUS,        32'hffff_ffff, RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000,           32'h0,         RESPONSE_OKAY);
    check_bus_data(listed_words[3], "STATUS directly after writes to it");
    check_unchanged("read-only writes back to back");

    // Read-only write then a CFA write read back in its data phase, a CFA
    // read then a read-only write, an IRQ_ENABLE write then a read-only
    // write, and a read-only write between reads of read-only words
    data  = $urandom;
    value = $urandom;
    bus(1, HTRANS_NONSEQ, 1, REG_STALL,         32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_CFA,           32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, REG_CFA,           32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 0, REG_CFA,           data,          RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_ID,            32'h0,         RESPONSE_OKAY);
    check_bus_data(data & 32'h3, "CFA directly after a read-only write");
    bus(1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE,    32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE,    32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 1, REG_DONE + 12'h28, value,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 0, REG_IRQ_ENABLE,    32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 0, REG_IRQ_ENABLE,    32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 0, REG_ID,            32'h0,         RESPONSE_OKAY);
    check_bus_data(value & 32'h7f, "IRQ_ENABLE after a read-only write");
    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'h0,         RESPONSE_OKAY);
    check_bus_data(ID_VALUE, "ID before a read-only write");
    bus(1, HTRANS_NONSEQ, 0, REG_DONE,          32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_NONSEQ, 0, REG_DONE,          32'hffff_ffff, RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000,           32'h0,         RESPONSE_OKAY);
    check_bus_data(listed_words[8], "DONE_COUNT_0 directly after a read-only write");
    listed_words[2] = data & 32'h3;
    listed_words[5] = value & 32'h7f;
    wait_applied();
    check_unchanged("read-only writes next to OKAY transfers");

    // Reads of read-only words in the data phase of writable writes
    data = $urandom;
    bus(1, HTRANS_NONSEQ, 1, REG_LANE_EN,       32'h0, RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 0, REG_ID,            data,  RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_ERROR,         32'h0, RESPONSE_OKAY);
    check_bus_data(ID_VALUE, "ID directly after a LANE_EN write");
    bus(1, HTRANS_NONSEQ, 0, REG_STALL + 12'h10, 32'h0, RESPONSE_OKAY);
    bus(0, HTRANS_IDLE,   0, 12'h000,            32'h0, RESPONSE_OKAY);
    check_bus_data(listed_words[13], "STALL_COUNT_2 directly after an ERROR write");
    listed_words[1] = data & 32'h3f;
    wait_applied();
    check_unchanged("reads of read-only words after writes");

    // Read-only write presented in the first ERROR cycle only, then one
    // deselected in the second
    bus(1, HTRANS_NONSEQ, 1, 12'h01C,    32'h0,         RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_ID,     32'hffff_ffff, RESPONSE_FIRST);
    bus(1, HTRANS_IDLE,   1, REG_ID,     32'hffff_ffff, RESPONSE_SECOND);
    bus(1, HTRANS_NONSEQ, 1, 12'h050,    32'hffff_ffff, RESPONSE_OKAY);
    bus(1, HTRANS_NONSEQ, 1, REG_STATUS, 32'hffff_ffff, RESPONSE_FIRST);
    bus(0, HTRANS_NONSEQ, 1, REG_STATUS, 32'hffff_ffff, RESPONSE_SECOND);
    bus(0, HTRANS_IDLE,   0, 12'h000,    32'h0,         RESPONSE_OKAY);
    check_unchanged("read-only writes withdrawn");

    // Read-only write at each cycle of the transfer that carries a CFA
    // write. APPLIED rises no later than without it and then stays 1.
    for (int delay = 0; delay < 24; delay++) begin
      address = read_only_words[delay % 14] + 12'(delay % 4);
      wait_applied();
      ahb.write(REG_CFA, 32'(delay));
      start = fabric_cycle;
      repeat (delay)
        @(posedge fabric_clk);
      ahb.write_now(address, 32'hffff_ffff, 1);
      poll_reg(REG_STATUS, 32'h1, 32'h1, 32 - int'(fabric_cycle - start));
      ahb.write_now(address, 32'hffff_ffff, 1);
      ahb.read_now(REG_STATUS, value);
      if (value[0] !== 1'b1)
        miss($sformatf("STATUS.APPLIED 0 after a write to %h %0d cycles into a transfer", address,
                       delay));
      listed_words[2] = 32'(delay & 3);
      check_unchanged($sformatf("a write to %h %0d cycles into a transfer", address, delay));
    end

    // Read-only write at each of the first three edges after a fabric
    // reset. Only the third is out of reset.
    for (int taken = 1; taken <= 3; taken++) begin
      @(posedge fabric_clk);
      #0.1;
      fabric_rst_n = 0;
      hold_fabric_reset();
      repeat (taken - 1)
        bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
      bus(1, HTRANS_NONSEQ, 1, read_only_words[taken], 32'h0, RESPONSE_OKAY);
      bus(0, HTRANS_IDLE,   0, 12'h000, 32'hffff_ffff, taken == 3 ? RESPONSE_FIRST : RESPONSE_OKAY);
      bus(0, HTRANS_IDLE,   0, 12'h000, 32'hffff_ffff, taken == 3 ? RESPONSE_SECOND : RESPONSE_OKAY);
      bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
    end
    listed_words[1] = 32'h0;
    listed_words[2] = 32'h0;
    listed_words[5] = 32'h0;
    wait_applied();
    check_unchanged("read-only writes at the first edges after a fabric reset");

    // Fabric reset asserted in the first or the second ERROR cycle of a
    // read-only write, before and after its falling edge, then a
    // read-only write at the first edge out of reset
    for (int cycle = 1; cycle <= 2; cycle++)
      foreach (phase[k]) begin
        address = read_only_words[2 * cycle + k + 8];
        wait_applied();
        @(posedge fabric_clk);
        bus(1, HTRANS_NONSEQ, 1, address, 32'h0, RESPONSE_OKAY);
        if (cycle == 1)
          fork
            #(phase[k]) fabric_rst_n = 0;
          join_none
        bus(1, HTRANS_NONSEQ, 1, REG_STATUS, 32'hffff_ffff, RESPONSE_FIRST);
        if (cycle == 2)
          fork
            #(phase[k]) fabric_rst_n = 0;
          join_none
        bus(1, HTRANS_NONSEQ, 1, REG_STATUS, 32'hffff_ffff,
            cycle == 1 ? RESPONSE_OKAY : RESPONSE_SECOND);
        hold_fabric_reset();
        repeat (2)
          bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
        bus(1, HTRANS_NONSEQ, 1, address, 32'h0,         RESPONSE_OKAY);
        bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'hffff_ffff, RESPONSE_FIRST);
        bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'hffff_ffff, RESPONSE_SECOND);
        bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
        check_bus_data(ID_VALUE, "ID after a read-only write at the first edge out of a fabric reset");
      end
    wait_applied();
    check_unchanged("fabric resets in read-only write responses");
    check_listed();
  endtask

  // ================================================================
  // Tile edges at full pace
  // ================================================================
  // Units whose motion changes at every tile column in every frame, the
  // first two at the offset clamps and the third by small steps, each
  // alone on its lane with the sink always ready and the
  // source without gaps. The first unit crosses a tile row, and its
  // first tile column moves against the column before it. Where the
  // fetcher checks are bound, every pixel start after column 0 must
  // come exactly one slot after the previous one.
  task automatic run_tile_edges();
    mfsr_edge_unit edge_units [3];
    int            edge_lanes [3] = '{0, 3, 5};
    mfsr_unit      units [LANES];
    int            paced;
    start_run();
    configure(6'h3f, 1, 7'h00);
    sink.ready_mode    = READY_ALWAYS;
    source.gap_percent = 0;
    edge_units[0] = new(1024, 29,   6, $urandom_range(1), $urandom_range(1), 1, $urandom, 1);
    edge_units[1] = new(0,    2154, 6, $urandom_range(1), $urandom_range(1), 1, $urandom, 1);
    edge_units[2] = new(3584, 540,  3, $urandom_range(1), $urandom_range(1), 1, $urandom, 0);
    foreach (edge_units[k]) begin
      foreach (units[lane])
        units[lane] = lane == edge_lanes[k] ? edge_units[k] : null;
      pace_lane    = edge_lanes[k];
      pace_checked = 0;
      paced        = fetch_paced;
      run_batch(units);
      pace_lane = -1;
      if (pace_checked != paced_beats(edge_units[k].n))
        miss($sformatf("lane %0d: %0d beats paced, %0d expected", edge_lanes[k], pace_checked,
                       paced_beats(edge_units[k].n)));
      if (fetch_checks_bound && fetch_paced - paced != (UNIT_COLUMNS - 1) * edge_units[k].n)
        miss($sformatf("lane %0d: %0d pixel starts paced, %0d expected", edge_lanes[k],
                       fetch_paced - paced, (UNIT_COLUMNS - 1) * edge_units[k].n));
    end
    if (fetch_checks_bound) begin
      $display("refetch: %0d full window loads, at most %0d cycles from record to first window row",
               fetch_refetches, fetch_refetch_max);
      if (fetch_refetches < FRAMES * 7 * (6 + 6))
        miss($sformatf("only %0d full window loads", fetch_refetches));
    end
    check_counts();
    check_errors(0);
  endtask

  // ================================================================
  // Run selection
  // ================================================================
  initial begin
    string test_name;
    int    seed;
    int    total;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (exp_table_errors() != 0)
      miss("EXP table self check");
    case (test_name)
      "workload":  run_workload();
      "edges":     run_edges();
      "bands":     run_bands();
      "order":     run_order();
      "disable":   run_disable();
      "stall":     run_stall();
      "resets":    run_resets();
      "reset_min": run_reset_min();
      "errors":    run_errors();
      "ahb_error": run_ahb_error();
      "tile_edges": run_tile_edges();
      default:     miss($sformatf("unknown run %s", test_name));
    endcase
    if ($test$plusargs("fetch_checks") && !fetch_checks_bound)
      miss("fetcher checks asked for but not bound");
    total = misses + sink.misses + ahb.errors + fetch_misses + lane_misses;
    $display("run %s: %0d merge cycles, %0d misses", test_name, merge_cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses", total);
    end
    $finish;
  end

endmodule
