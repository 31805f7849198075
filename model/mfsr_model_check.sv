// ------------------------------------------------------------------
// mfsr_model_check.sv : replays model cases from a file
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_model_check;

  import mfsr_model_pkg::*;

  initial begin
    string       path;
    int          file;
    int          kind;
    int          count;
    int          misses;
    int unsigned seed;
    int          x0;
    int          y0;
    int          n;
    int          px;
    int          py;
    int          pattern;
    int          mode;
    int          x;
    int          y;
    int          k;
    int          value;
    bit [131:0]  sums;
    bit [35:0]   pixel;
    bit [35:0]   got_pixel;
    bit [131:0]  got_sums;
    bit [127:0]  beat;
    bit [35:0]   p0;
    bit [35:0]   p1;
    bit [35:0]   p2;
    int          zero;
    bit          got_zero;
    mfsr_unit    unit;

    count  = 0;
    misses = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("MODEL CHECK FAIL no +cases file given");
      $error("no case file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL CHECK FAIL cannot open %s", path);
      $error("no case file");
      $finish;
    end

    if (exp_table_errors() != 0) begin
      $display("MISS exp table self check");
      misses++;
    end

    while (!$feof(file)) begin
      kind = $fgetc(file);
      if (kind == "E") begin
        void'($fscanf(file, " %d %d\n", k, value));
        if (exp_entry(k) != value) begin
          $display("MISS EXP[%0d] model %0d file %0d", k, exp_entry(k), value);
          misses++;
        end
        count++;
      end else if (kind == "B") begin
        void'($fscanf(file, " %h %h %h %h\n", p0, p1, p2, beat));
        if (pack_beat(p0, p1, p2) != beat) begin
          $display("MISS pack %h", beat);
          misses++;
        end
        count++;
      end else if (kind == "P") begin
        void'($fscanf(file, " %d %d %d %d %d %d %d %d %d %d %h %h %d\n",
                      seed, x0, y0, n, px, py, pattern, mode, x, y, sums, pixel, zero));
        unit = new(x0, y0, n, px, py, pattern, mode, seed);
        got_sums  = unit.pixel_sums(x, y);
        got_pixel = pixel_from_sums(got_sums, got_zero);
        if (got_sums != sums || got_pixel != pixel || got_zero != 1'(zero)) begin
          $display("MISS pixel seed %0d mode %0d at (%0d, %0d): sums %h / %h pixel %h / %h",
                   seed, mode, x, y, got_sums, sums, got_pixel, pixel);
          misses++;
        end
        count++;
      end else if (kind != "\n" && kind != -1) begin
        $display("MISS unreadable line kind %0d", kind);
        misses++;
      end
    end
    $fclose(file);

    if (misses == 0 && count > 0) begin
      $display("MODEL CHECK PASS %0d cases", count);
    end else begin
      $display("MODEL CHECK FAIL %0d misses in %0d cases", misses, count);
      $error("model check failed");
    end
    $finish;
  end

endmodule
