// ------------------------------------------------------------------
// mfsr_frame_pkg.sv : synthetic 4K frame set for the regression
// ------------------------------------------------------------------
`timescale 1ns/1ps

package mfsr_frame_pkg;

  import mfsr_model_pkg::*;

  // ================================================================
  // Tile records of one frame set
  // ================================================================
  // Samples are the model's hash of frame position and seed. Records are
  // built here once per tile and frame: a pan and a zoom per frame with
  // jitter in every tile, diagonal stripes of tiles at and beyond both
  // clamps of dx and dy, extreme offsets in the edge tiles of frames 1
  // and 2, covariance rising across the frame, and a 3 x 3 block of
  // tiles without weight in any frame.
  class mfsr_frame;

    int unsigned seed;
    bit [63:0]   records [FRAMES][TILE_ROWS][TILE_COLUMNS];

    localparam int PAN_DX [FRAMES] = '{0, 44, -71, 118};
    localparam int PAN_DY [FRAMES] = '{0, 9, -14, 20};

    // Centre of the block of tiles that carries no weight
    localparam int EMPTY_ROW    = 41;
    localparam int EMPTY_COLUMN = 81;

    function new(int unsigned seed);
      this.seed = seed;
      for (int f = 0; f < FRAMES; f++)
        for (int row = 0; row < TILE_ROWS; row++)
          for (int column = 0; column < TILE_COLUMNS; column++)
            records[f][row][column] = make_record(f, row, column);
    endfunction

    // Tile counts over all frames, for the run log
    function string summary();
      int low_x;
      int high_x;
      int low_y;
      int high_y;
      int edge_clamps;
      int moves;
      int no_weight;
      low_x = 0;
      high_x = 0;
      low_y = 0;
      high_y = 0;
      edge_clamps = 0;
      moves = 0;
      no_weight = 0;
      for (int f = 0; f < FRAMES; f++)
        for (int row = 0; row < TILE_ROWS; row++)
          for (int column = 0; column < TILE_COLUMNS; column++) begin
            bit [63:0] word;
            int        dx;
            int        dy;
            bit        clamped;
            motion_t   here;
            motion_t   left;
            word = records[f][row][column];
            dx = sign_extend(longint'(word[10:0]), 11);
            dy = sign_extend(longint'(word[19:11]), 9);
            low_x  += int'(dx <= -496);
            high_x += int'(dx >= 511);
            low_y  += int'(dy <= -32);
            high_y += int'(dy >= 47);
            clamped = dx <= -496 || dx >= 511 || dy <= -32 || dy >= 47;
            if (clamped && (row == 0 || row == TILE_ROWS - 1 || column == 0 || column == TILE_COLUMNS - 1))
              edge_clamps++;
            no_weight += int'(word[57:50] == 0);
            if (column > 0) begin
              here = motion(dx, dy);
              left = motion(sign_extend(longint'(records[f][row][column - 1][10:0]), 11),
                            sign_extend(longint'(records[f][row][column - 1][19:11]), 9));
              moves += int'(here.ix != left.ix || here.iy != left.iy);
            end
          end
      return {$sformatf("%0d tile records: dx at or beyond -496 in %0d, 511 in %0d, ",
                        FRAMES * TILE_ROWS * TILE_COLUMNS, low_x, high_x),
              $sformatf("dy at or beyond -32 in %0d, 47 in %0d, clamped in %0d edge tiles, ", low_y,
                        high_y, edge_clamps),
              $sformatf("integer motion changed at %0d tile column edges, robustness 0 in %0d", moves,
                        no_weight)};
    endfunction

    // Rows and columns beyond the frame edge repeat the edge tiles
    function bit [63:0] record(int f, int tile_row, int tile_column);
      return records[f][clamp(tile_row, 0, TILE_ROWS - 1)][clamp(tile_column, 0, TILE_COLUMNS - 1)];
    endfunction

    function bit [63:0] make_record(int f, int row, int column);
      int unsigned h [6];
      int          dx;
      int          dy;
      int          a;
      int          b;
      int          c;
      int          rob;
      int          low;
      bit [63:0]   word;
      for (int k = 0; k < 6; k++)
        h[k] = hash(seed, 48 + k, f, row, column);

      // Motion
      dx = PAN_DX[f] + (column - 60) * f / 2 + pick(h[0], -6, 6);
      dy = PAN_DY[f] + (row - 34) * f / 3 + pick(h[1], -3, 3);
      case ((column + 3 * row + 7 * f) % 29)
        0: dx = (h[0] >> 28 < 6) ? -496 : (h[0] >> 28 < 11) ? -497 : -1024;
        1: dx = (h[0] >> 28 < 6) ? 511 : (h[0] >> 28 < 11) ? 512 : 1023;
        default: ;
      endcase
      case ((3 * column + row + 5 * f) % 31)
        0: dy = (h[1] >> 28 < 6) ? -32 : (h[1] >> 28 < 11) ? -33 : -256;
        1: dy = (h[1] >> 28 < 6) ? 47 : (h[1] >> 28 < 11) ? 48 : 255;
        default: ;
      endcase

      // Edge tiles of frames 1 and 2 look past the frame edge
      if (f == 1) begin
        if (column == 0)               dx = -1024;
        if (column == TILE_COLUMNS - 1) dx = 1023;
        if (row == 0)                  dy = -256;
        if (row == TILE_ROWS - 1)      dy = 255;
      end
      if (f == 2) begin
        if (column == 0)               dx = 511;
        if (column == TILE_COLUMNS - 1) dx = -496;
        if (row == 0)                  dy = 47;
        if (row == TILE_ROWS - 1)      dy = -32;
      end

      // Covariance
      a   = 16 + 4 * column + pick(h[2], 0, 120);
      c   = 16 + 8 * row + pick(h[4], 0, 120);
      low = (a < c) ? a : c;
      b   = pick(h[3], -low / 2, low / 2);
      case ((column + row + f) % 37)
        3: begin
          a = 0;
          b = 0;
          c = 0;
        end
        4: begin
          a = 1023;
          b = 511;
          c = 1023;
        end
        5: begin
          a = 1023;
          b = -512;
          c = 0;
        end
        default: ;
      endcase

      // Robustness
      rob = pick(h[5], 24, 255);
      case ((2 * column + 5 * row + f) % 41)
        7: rob = 0;
        8: rob = 255;
        default: ;
      endcase
      if (row >= EMPTY_ROW - 1 && row <= EMPTY_ROW + 1 && column >= EMPTY_COLUMN - 1
          && column <= EMPTY_COLUMN + 1)
        rob = 0;

      word = record_word(dx, dy, a, b, c, rob);
      word[63:58] = 6'(h[2] ^ h[5]);
      return word;
    endfunction

  endclass

  // ================================================================
  // Work unit cut from the frame set
  // ================================================================
  class mfsr_frame_unit extends mfsr_unit;

    mfsr_frame frame;

    function new(mfsr_frame frame, int x0, int y0, int n, int px, int py, int pattern);
      super.new(x0, y0, n, px, py, pattern, RECORDS_TYPICAL, frame.seed);
      this.frame = frame;
    endfunction

    virtual function bit [63:0] record(int f, int tile_row, int tile_column);
      return frame.record(f, tile_row, tile_column);
    endfunction

  endclass

endpackage
