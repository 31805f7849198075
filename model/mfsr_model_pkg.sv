// ------------------------------------------------------------------
// mfsr_model_pkg.sv : bit-exact reference model of the merger
// ------------------------------------------------------------------
`timescale 1ns/1ps

package mfsr_model_pkg;

  // ================================================================
  // Fixed sizes
  // ================================================================
  localparam int FRAMES       = 4;
  localparam int LANES        = 6;
  localparam int UNIT_COLUMNS = 256;
  localparam int TILE         = 32;
  localparam int FRAME_WIDTH  = 3840;
  localparam int FRAME_HEIGHT = 2160;
  localparam int TILE_COLUMNS = 120;
  localparam int TILE_ROWS    = 68;
  localparam int ROW_WORDS    = 64;

  // Record generator modes
  localparam int RECORDS_TYPICAL = 0;
  localparam int RECORDS_CLAMP   = 1;
  localparam int RECORDS_ZERO    = 2;
  localparam int RECORDS_WIDE    = 3;

  typedef struct {
    int ix;
    int fx;
    int iy;
    int fy;
  } motion_t;

  typedef struct {
    int a;
    int b;
    int c;
    int rob;
  } terms_t;

  // ================================================================
  // Integer helpers
  // ================================================================
  function automatic int floor_div(int value, int divisor);
    int quotient;
    quotient = value / divisor;
    if ((value % divisor) != 0 && value < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_extend(longint unsigned field, int width);
    longint value;
    value = longint'(field & ((64'd1 << width) - 1));
    if (value >= (64'sd1 <<< (width - 1)))
      value = value - (64'sd1 <<< width);
    return int'(value);
  endfunction

  // ================================================================
  // Colour filter array
  // ================================================================
  function automatic int colour(int pattern, int px, int py, int x, int y);
    int cx;
    int cy;
    int index;
    cx = (x ^ px) & 1;
    cy = (y ^ py) & 1;
    index = 2 * cy + cx;
    case (pattern & 3)
      0:       return (index == 0) ? 0 : (index == 3) ? 2 : 1;
      1:       return (index == 1) ? 0 : (index == 2) ? 2 : 1;
      2:       return (index == 2) ? 0 : (index == 1) ? 2 : 1;
      default: return (index == 3) ? 0 : (index == 0) ? 2 : 1;
    endcase
  endfunction

  // ================================================================
  // Motion
  // ================================================================
  function automatic motion_t motion(int dx, int dy);
    motion_t result;
    int clamped_dx;
    int clamped_dy;
    clamped_dx = clamp(dx, -496, 511);
    clamped_dy = clamp(dy, -32, 47);
    result.ix = floor_div(clamped_dx, 16);
    result.fx = clamped_dx - 16 * result.ix;
    result.iy = floor_div(clamped_dy, 16);
    result.fy = clamped_dy - 16 * result.iy;
    return result;
  endfunction

  // ================================================================
  // Bilinear interpolation
  // ================================================================
  function automatic int left_tile(int position);
    return floor_div(position - 16, TILE);
  endfunction

  function automatic int tile_factor(int position);
    return 2 * ((position - 16) - TILE * left_tile(position)) + 1;
  endfunction

  function automatic int bilinear(int p00, int p01, int p10, int p11, int ax, int ay);
    int h0;
    int h1;
    h0 = (p00 * (64 - ax) + p01 * ax + 32) >>> 6;
    h1 = (p10 * (64 - ax) + p11 * ax + 32) >>> 6;
    return (h0 * (64 - ay) + h1 * ay + 32) >>> 6;
  endfunction

  // ================================================================
  // Weight
  // ================================================================
  function automatic int quadratic(int a, int b, int c, int u, int v);
    return a * u * u + 2 * b * u * v + c * v * v;
  endfunction

  function automatic int exp_entry(int k);
    real value;
    value = 255.0 * $exp(-real'(k) / 64.0) + 0.5;
    return int'($floor(value));
  endfunction

  function automatic int kernel(int q);
    int k;
    if (q < 0)
      k = 0;
    else
      k = q >> 9;
    if (k > 255)
      return 0;
    return exp_entry(k);
  endfunction

  function automatic int weight(int e, int rob);
    return (e * rob) >> 6;
  endfunction

  // Independent check of the table against values worked out by hand and
  // its shape, so that a broken $exp in a simulator is caught.
  function automatic int exp_table_errors();
    int errors;
    errors = 0;
    if (exp_entry(0) != 255)
      errors++;
    if (exp_entry(1) != 251)
      errors++;
    if (exp_entry(64) != 94)
      errors++;
    if (exp_entry(128) != 35)
      errors++;
    if (exp_entry(200) != 11)
      errors++;
    if (exp_entry(255) != 5)
      errors++;
    for (int k = 1; k < 256; k++)
      if (exp_entry(k) > exp_entry(k - 1))
        errors++;
    return errors;
  endfunction

  // ================================================================
  // Normalization and packing
  // ================================================================
  function automatic int normalize(longint sum, longint weight_sum, output bit zero);
    longint value;
    zero = (weight_sum == 0);
    if (zero)
      return 0;
    value = (2 * sum + weight_sum) / (2 * weight_sum);
    if (value > 4095)
      value = 4095;
    return int'(value);
  endfunction

  function automatic bit [35:0] pixel_from_sums(bit [131:0] sums, output bit zero);
    bit [11:0] channel [3];
    bit        channel_zero;
    zero = 0;
    for (int k = 0; k < 3; k++) begin
      channel[k] = 12'(normalize(longint'(sums[28 * k +: 28]), longint'(sums[84 + 16 * k +: 16]),
                                 channel_zero));
      zero |= channel_zero;
    end
    return {channel[0], channel[1], channel[2]};
  endfunction

  function automatic bit [127:0] pack_beat(bit [35:0] p0, bit [35:0] p1, bit [35:0] p2);
    return {20'd0, p2, p1, p0};
  endfunction

  // ================================================================
  // Input word formats
  // ================================================================
  function automatic bit [63:0] header_word(int x0, int y0, int n, int px, int py);
    bit [63:0] word;
    word = '0;
    word[11:0]  = 12'(x0);
    word[23:12] = 12'(y0);
    word[33:24] = 10'(n);
    word[34]    = 1'(px);
    word[35]    = 1'(py);
    return word;
  endfunction

  function automatic bit [63:0] record_word(int dx, int dy, int a, int b, int c, int rob);
    bit [63:0] word;
    word = '0;
    word[10:0]  = 11'(dx);
    word[19:11] = 9'(dy);
    word[29:20] = 10'(a);
    word[39:30] = 10'(b);
    word[49:40] = 10'(c);
    word[57:50] = 8'(rob);
    return word;
  endfunction

  // ================================================================
  // Test data hash
  // ================================================================
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash(int unsigned seed, int unsigned salt, int a, int b, int c);
    int unsigned value;
    value = mix(seed ^ 32'h9e3779b9);
    value = mix(value ^ salt);
    value = mix(value ^ unsigned'(a));
    value = mix(value ^ unsigned'(b));
    value = mix(value ^ unsigned'(c));
    return value;
  endfunction

  function automatic int pick(int unsigned value, int low, int high);
    return low + int'(value % unsigned'(high - low + 1));
  endfunction

  // ================================================================
  // Work unit with its frame data
  // ================================================================
  class mfsr_unit;

    int          x0;
    int          y0;
    int          n;
    int          px;
    int          py;
    int          pattern;
    int          mode;
    int unsigned seed;

    function new(int x0, int y0, int n, int px, int py, int pattern, int mode, int unsigned seed);
      this.x0      = x0;
      this.y0      = y0;
      this.n       = n;
      this.px      = px;
      this.py      = py;
      this.pattern = pattern;
      this.mode    = mode;
      this.seed    = seed;
    endfunction

    // Frame data, replicated beyond the frame edge
    virtual function int sample(int f, int x, int y);
      int xc;
      int yc;
      xc = clamp(x, 0, FRAME_WIDTH - 1);
      yc = clamp(y, 0, FRAME_HEIGHT - 1);
      return int'(hash(seed, 1, f, xc, yc) & 32'hfff);
    endfunction

    virtual function bit [63:0] record(int f, int tile_row, int tile_column);
      int unsigned h [6];
      int          dx;
      int          dy;
      int          a;
      int          b;
      int          c;
      int          rob;
      bit [63:0]   word;
      int          row;
      int          column;
      row    = clamp(tile_row, 0, TILE_ROWS - 1);
      column = clamp(tile_column, 0, TILE_COLUMNS - 1);
      for (int k = 0; k < 6; k++)
        h[k] = hash(seed, 16 + k, f, row, column);
      dx  = pick(h[0], -128, 128);
      dy  = pick(h[1], -32, 32);
      a   = pick(h[2], 8, 255);
      c   = pick(h[4], 8, 255);
      b   = pick(h[3], -((a < c ? a : c) / 2), (a < c ? a : c) / 2);
      rob = pick(h[5], 0, 255);
      case (mode)
        RECORDS_CLAMP: begin
          case (h[0] >> 24 & 7)
            0: dx = -1024;
            1: dx = -497;
            2: dx = -496;
            3: dx = 511;
            4: dx = 512;
            5: dx = 1023;
            default: dx = pick(h[0] >> 8, -1024, 1023);
          endcase
          case (h[1] >> 24 & 7)
            0: dy = -256;
            1: dy = -33;
            2: dy = -32;
            3: dy = 47;
            4: dy = 48;
            5: dy = 255;
            default: dy = pick(h[1] >> 8, -256, 255);
          endcase
          if ((h[2] >> 28) == 0) a = 0;
          if ((h[2] >> 28) == 1) a = 1023;
          if ((h[3] >> 28) == 0) b = -512;
          if ((h[3] >> 28) == 1) b = 511;
          if ((h[3] >> 28) == 2) b = 0;
          if ((h[4] >> 28) == 0) c = 0;
          if ((h[4] >> 28) == 1) c = 1023;
          if ((h[5] >> 28) < 3) rob = 255;
          if ((h[5] >> 28) == 3) rob = 0;
        end
        RECORDS_ZERO: rob = 0;
        RECORDS_WIDE: begin
          dx = pick(h[0] >> 4, -1024, 1023);
          dy = pick(h[1] >> 4, -256, 255);
        end
        default: ;
      endcase
      word = record_word(dx, dy, a, b, c, rob);
      word[63:58] = 6'(h[0] ^ h[5]);
      return word;
    endfunction

    function terms_t terms(int f, int tile_row, int tile_column);
      bit [63:0] word;
      terms_t    result;
      word = record(f, tile_row, tile_column);
      result.a   = int'(word[29:20]);
      result.b   = sign_extend(longint'(word[39:30]), 10);
      result.c   = int'(word[49:40]);
      result.rob = int'(word[57:50]);
      return result;
    endfunction

    // Sums of one output pixel, laid out as the lane's pixel record
    function bit [131:0] pixel_sums(int x, int y);
      longint    sum [3];
      longint    weight_sum [3];
      bit [63:0] word;
      motion_t   m;
      terms_t    t00;
      terms_t    t01;
      terms_t    t10;
      terms_t    t11;
      int        kl;
      int        kt;
      int        ax;
      int        ay;
      int        a;
      int        b;
      int        c;
      int        rob;
      bit [131:0] result;
      for (int k = 0; k < 3; k++) begin
        sum[k] = 0;
        weight_sum[k] = 0;
      end
      kl = left_tile(x);
      kt = left_tile(y);
      ax = tile_factor(x);
      ay = tile_factor(y);
      for (int f = 0; f < FRAMES; f++) begin
        word = record(f, floor_div(y, TILE), floor_div(x, TILE));
        m = motion(sign_extend(longint'(word[10:0]), 11), sign_extend(longint'(word[19:11]), 9));
        t00 = terms(f, kt, kl);
        t01 = terms(f, kt, kl + 1);
        t10 = terms(f, kt + 1, kl);
        t11 = terms(f, kt + 1, kl + 1);
        a   = bilinear(t00.a, t01.a, t10.a, t11.a, ax, ay);
        b   = bilinear(t00.b, t01.b, t10.b, t11.b, ax, ay);
        c   = bilinear(t00.c, t01.c, t10.c, t11.c, ax, ay);
        rob = bilinear(t00.rob, t01.rob, t10.rob, t11.rob, ax, ay);
        for (int j = -1; j <= 1; j++)
          for (int i = -1; i <= 1; i++) begin
            int sx;
            int sy;
            int w;
            int col;
            sx  = x + m.ix + i;
            sy  = y + m.iy + j;
            w   = weight(kernel(quadratic(a, b, c, 16 * i - m.fx, 16 * j - m.fy)), rob);
            col = colour(pattern, px, py, sx, sy);
            sum[col]        += longint'(w) * longint'(sample(f, sx, sy));
            weight_sum[col] += longint'(w);
          end
      end
      for (int k = 0; k < 3; k++) begin
        result[28 * k +: 28]      = 28'(sum[k]);
        result[84 + 16 * k +: 16] = 16'(weight_sum[k]);
      end
      return result;
    endfunction

    // Output beats of the unit in raster order
    function void output_beats(ref bit [127:0] beats [$], output bit zero);
      bit [35:0] pixels [3];
      bit        pixel_zero;
      zero = 0;
      beats.delete();
      for (int index = 0; index < UNIT_COLUMNS * n; index += 3) begin
        for (int k = 0; k < 3; k++) begin
          int p;
          p = index + k;
          pixels[k] = pixel_from_sums(pixel_sums(x0 + p % UNIT_COLUMNS, y0 + p / UNIT_COLUMNS),
                                      pixel_zero);
          zero |= pixel_zero;
        end
        beats.push_back(pack_beat(pixels[0], pixels[1], pixels[2]));
      end
    endfunction

    // Input words
    function bit [63:0] header();
      bit [63:0] word;
      word = header_word(x0, y0, n, px, py);
      word[63:36] = 28'(hash(seed, 40, x0, y0, n));
      return word;
    endfunction

    function bit [63:0] sample_word(int f, int y, int index);
      bit [63:0] word;
      word = '0;
      for (int m = 0; m < 5; m++)
        word[12 * m +: 12] = 12'(sample(f, x0 - 32 + 5 * index + m, y));
      word[63:60] = 4'(hash(seed, 41, f, y, index));
      return word;
    endfunction

    function int first_tile_row();
      return floor_div(y0 - 16, TILE);
    endfunction

    function int last_tile_row();
      return floor_div(y0 + n - 17, TILE) + 1;
    endfunction

    // Record k of frame f in a tile row, k = 0 for tile column x0 / 32 - 1
    function bit [63:0] tile_row_record(int tile_row, int index);
      return record(index / 10, tile_row, x0 / TILE - 1 + index % 10);
    endfunction

  endclass

endpackage
