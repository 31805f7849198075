// ------------------------------------------------------------------
// mfsr_tb_pkg.sv : input beats and stream order builder
// ------------------------------------------------------------------
`timescale 1ns/1ps

package mfsr_tb_pkg;

  import mfsr_model_pkg::*;

  localparam bit [1:0] KIND_HEADER   = 2'd0;
  localparam bit [1:0] KIND_RECORDS  = 2'd1;
  localparam bit [1:0] KIND_SAMPLES  = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  // Sink ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG   = 2;

  typedef struct {
    bit [255:0] data;
    bit [1:0]   kind;
    bit [2:0]   dest;
    bit         last;
  } beat_t;

  // ================================================================
  // Unit with frame 3 moved down two rows
  // ================================================================
  class mfsr_late_unit extends mfsr_unit;

    function new(int x0, int y0, int n, int px, int py, int pattern, int mode, int unsigned seed);
      super.new(x0, y0, n, px, py, pattern, mode, seed);
    endfunction

    // dy = 40 gives iy = +2 and fy = 8, so that output row r of frame 3
    // reads input rows up to y0 + r + 3 and row r + 1 needs y0 + r + 4.
    virtual function bit [63:0] record(int f, int tile_row, int tile_column);
      bit [63:0] word;
      word = super.record(f, tile_row, tile_column);
      if (f == FRAMES - 1)
        word[19:11] = 9'd40;
      return word;
    endfunction

  endclass

  // Every tile of a frame carries the motion of the frame's tile (0, 0),
  // so that inside a row the window of each frame only holds or shifts.
  class mfsr_steady_unit extends mfsr_unit;

    function new(int x0, int y0, int n, int px, int py, int pattern, int mode, int unsigned seed);
      super.new(x0, y0, n, px, py, pattern, mode, seed);
    endfunction

    virtual function bit [63:0] record(int f, int tile_row, int tile_column);
      bit [63:0] word;
      bit [63:0] first;
      word       = super.record(f, tile_row, tile_column);
      first      = super.record(f, 0, 0);
      word[19:0] = first[19:0];
      return word;
    endfunction

  endclass

  // ================================================================
  // Unit with a new motion at every tile column
  // ================================================================
  // With alternate set, the offset of every frame swings between the
  // two horizontal clamps from one tile column to the next, and the
  // vertical offset is drawn from the clamps and the values around them,
  // so that every tile edge needs a full window load in every frame.
  // Without it, small offsets around zero give tile edges that hold,
  // shift or fully reload a window.
  class mfsr_edge_unit extends mfsr_unit;

    bit alternate;

    function new(int x0, int y0, int n, int px, int py, int pattern, int unsigned seed,
                 bit alternate);
      super.new(x0, y0, n, px, py, pattern, RECORDS_TYPICAL, seed);
      this.alternate = alternate;
    endfunction

    virtual function bit [63:0] record(int f, int tile_row, int tile_column);
      int          low [3]  = '{-1024, -497, -496};
      int          high [3] = '{511, 512, 1023};
      int          vertical [8] = '{-256, -33, -32, -17, 0, 47, 48, 255};
      int          row;
      int          column;
      int unsigned h;
      int          dx;
      int          dy;
      bit [63:0]   word;
      word   = super.record(f, tile_row, tile_column);
      row    = clamp(tile_row, 0, TILE_ROWS - 1);
      column = clamp(tile_column, 0, TILE_COLUMNS - 1);
      h      = hash(seed, 60, f, row, column);
      if (alternate) begin
        dx = (column + row + f) % 2 == 0 ? low[h % 3] : high[h % 3];
        dy = vertical[(h >> 8) % 8];
      end else begin
        dx = pick(h, -80, 80);
        dy = pick(h >> 11, -4, 12);
      end
      word[10:0]  = 11'(dx);
      word[19:11] = 9'(dy);
      return word;
    endfunction

  endclass

  // ================================================================
  // Window fetcher and lane checks
  // ================================================================
  // Counted by mfsr_fetch_check and mfsr_lane_check, which
  // tests/run_bench.sh binds into every window fetcher and lane. The
  // sign-off bench is built without them.
  bit fetch_checks_bound = 0;
  int fetch_misses       = 0;
  int lane_misses        = 0;
  int fetch_paced        = 0;
  int fetch_refetches    = 0;
  int fetch_refetch_max  = 0;

  // ================================================================
  // Stream order builder
  // ================================================================
  class mfsr_stream_builder;

    function beat_t header_beat(int lane, mfsr_unit unit);
      beat_t beat;
      beat.data = {192'(hash(unit.seed, 42, lane, 0, 0)) * 192'h1_0000_0001, unit.header()};
      beat.kind = KIND_HEADER;
      beat.dest = 3'(lane);
      beat.last = 0;
      return beat;
    endfunction

    function void tile_row_beats(ref beat_t beats [$], input int lane, input mfsr_unit unit,
                                 input int tile_row);
      beat_t beat;
      for (int b = 0; b < 10; b++) begin
        for (int w = 0; w < 4; w++)
          beat.data[64 * w +: 64] = unit.tile_row_record(tile_row, 4 * b + w);
        beat.kind = KIND_RECORDS;
        beat.dest = 3'(lane);
        beat.last = 0;
        beats.push_back(beat);
      end
    endfunction

    function void row_beats(ref beat_t beats [$], input int lane, input mfsr_unit unit, input int y);
      beat_t beat;
      for (int f = 0; f < FRAMES; f++)
        for (int b = 0; b < 16; b++) begin
          for (int w = 0; w < 4; w++)
            beat.data[64 * w +: 64] = unit.sample_word(f, y, 4 * b + w);
          beat.kind = KIND_SAMPLES;
          beat.dest = 3'(lane);
          beat.last = (f == FRAMES - 1) && (b == 15);
          beats.push_back(beat);
        end
    endfunction

    // Lanes without a unit hold null. Input rows interleave by their index
    // within each lane's unit, which reduces to the stated order when every
    // lane has the same first row.
    function void batch(ref beat_t beats [$], input mfsr_unit units [LANES]);
      int steps;
      beats.delete();
      steps = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (units[lane] != null) begin
          beats.push_back(header_beat(lane, units[lane]));
          if (units[lane].n + 6 > steps)
            steps = units[lane].n + 6;
        end
      for (int lane = 0; lane < LANES; lane++)
        if (units[lane] != null) begin
          tile_row_beats(beats, lane, units[lane], units[lane].first_tile_row());
          tile_row_beats(beats, lane, units[lane], units[lane].first_tile_row() + 1);
        end
      for (int step = 0; step < steps; step++)
        for (int lane = 0; lane < LANES; lane++) begin
          mfsr_unit unit;
          int       y;
          unit = units[lane];
          if (unit == null || step >= unit.n + 6)
            continue;
          y = unit.y0 - 3 + step;
          row_beats(beats, lane, unit, y);
          for (int t = unit.first_tile_row() + 1; t < unit.last_tile_row(); t++) begin
            int after;
            after = (TILE * t > unit.y0 - 3) ? TILE * t : unit.y0 - 3;
            if (after == y)
              tile_row_beats(beats, lane, unit, t + 1);
          end
        end
    endfunction

  endclass

endpackage
