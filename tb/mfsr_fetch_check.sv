// ------------------------------------------------------------------
// mfsr_fetch_check.sv : window fetcher pace and refetch checks
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mfsr_fetch_check (
  input logic        clk,
  input logic        rst_n,
  input logic        issuing,
  input logic [3:0]  phase,
  input logic [1:0]  issue_frame,
  input logic        pixel_start,
  input logic [8:0]  next_column,
  input logic        acc_ready,
  input logic [3:0]  plan_start,
  input logic [3:0]  plan_decide,
  input logic [7:0]  decide_mode,
  input logic [7:0]  land_valid,
  input logic [15:0] land_row,
  input logic [7:0]  land_word,
  input logic [7:0]  sample_read,
  input logic [3:0]  window_load,
  input logic [3:0]  shadow_ready
);

  import mfsr_tb_pkg::*;

  localparam int REFETCH_CYCLES = 5;

  longint   cycle = 0;
  longint   record_cycle [4];
  bit       waiting [4];
  bit       decided [4];
  bit       full_load [4];
  bit [5:0] shadow_words [4];

  // Checks start once the reset has acted
  bit armed = 0;
  int shown [4] = '{0, 0, 0, 0};

  // The gate check runs an ungated copy of each fetcher, which gets a
  // checker too. Only the lane's own fetcher adds to the counts.
  bit    counted = 1;
  string path;

  initial begin
    fetch_checks_bound = 1;
    path = $sformatf("%m");
    for (int i = 0; i + 12 <= path.len(); i++)
      if (path.substr(i, i + 11) == "u_fetch_free")
        counted = 0;
  end

  function void miss(int kind, string text);
    fetch_misses++;
    shown[kind]++;
    if (shown[kind] <= 4)
      $display("MISS %m: %s at %0t", text, $time);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      armed <= 1;
    if (rst_n && armed) begin

      // Pixel pace inside a row
      if (issuing && phase == 4'd11 && next_column != 9'd0 && next_column != 9'd256
          && acc_ready) begin
        if (counted)
          fetch_paced++;
        if (!pixel_start)
          miss(0, $sformatf("column %0d does not start 12 cycles after column %0d",
                         next_column, next_column - 1));
      end

      // Reads only while the frame issues no window row
      for (int k = 0; k < 8; k++)
        if (sample_read[k] && issuing && issue_frame == 2'(k / 2))
          miss(1, $sformatf("frame %0d reads macro %0d while it issues", k / 2, k));

      for (int f = 0; f < 4; f++) begin

        // The words of each shadow window row are followed through the
        // plan's mode and the landings. A ready shadow must be complete,
        // and a window register takes only a ready one.
        if (shadow_ready[f] && shadow_words[f] != 6'h3f)
          miss(2, $sformatf("frame %0d shadow ready with words %b missing", f, ~shadow_words[f]));
        if (window_load[f] && !shadow_ready[f])
          miss(2, $sformatf("frame %0d window taken before its shadow is ready", f));

        // Record to first window row
        if (plan_start[f]) begin
          record_cycle[f] = cycle;
          waiting[f]      = 1;
          decided[f]      = 0;
          full_load[f]    = 0;
        end
        if (plan_decide[f]) begin
          decided[f] = 1;
          case (decide_mode[2 * f +: 2])
            2'd1:
              for (int j = 0; j < 3; j++)
                shadow_words[f][2 * j +: 2] = {1'b0, shadow_words[f][2 * j + 1]};
            2'd2: begin
              shadow_words[f] = 6'h00;
              full_load[f]    = 1;
            end
            default: ;
          endcase
        end
        for (int side = 0; side < 2; side++)
          if (land_valid[2 * f + side])
            shadow_words[f][2 * land_row[2 * (2 * f + side) +: 2] + land_word[2 * f + side]] = 1'b1;
        if (waiting[f] && decided[f] && shadow_words[f][1:0] == 2'b11) begin
          longint latency;
          latency    = cycle - record_cycle[f];
          waiting[f] = 0;
          if (full_load[f] && counted) begin
            fetch_refetches++;
            if (latency > fetch_refetch_max)
              fetch_refetch_max = int'(latency);
          end
          if (latency > REFETCH_CYCLES)
            miss(3, $sformatf("frame %0d first window row %0d cycles after its record",
                           f, latency));
        end
      end
    end
  end

endmodule

// Every window fetcher of the design gets its own checker.
bind mfsr_window_fetch mfsr_fetch_check u_fetch_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .issuing      (issuing),
  .phase        (phase),
  .issue_frame  (issue_frame),
  .pixel_start  (pixel_start),
  .next_column  (next_column),
  .acc_ready    (acc_ready),
  .plan_start   (plan_start),
  .plan_decide  (plan_decide),
  .decide_mode  ({stage_mode[3], stage_mode[2], stage_mode[1], stage_mode[0]}),
  .land_valid   (land_valid),
  .land_row     ({land_row[7], land_row[6], land_row[5], land_row[4],
                  land_row[3], land_row[2], land_row[1], land_row[0]}),
  .land_word    ({land_word[7], land_word[6], land_word[5], land_word[4],
                  land_word[3], land_word[2], land_word[1], land_word[0]}),
  .sample_read  (sample_read),
  .window_load  (window_load),
  .shadow_ready (shadow_ready)
);
