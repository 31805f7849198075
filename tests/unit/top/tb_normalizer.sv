// ------------------------------------------------------------------
// tb_normalizer.sv : normalizer rounding, packing and throughput
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_normalizer;

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------
  int unsigned pixels_per_lane = 600;
  int unsigned valid_percent   = 100;
  int unsigned ready_percent   = 100;
  int unsigned unit_pixels     = 30;
  int unsigned seed            = 1;
  real         rate_minimum    = 0.0;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic [5:0]   lane_out_valid = '0;
  logic [5:0]   lane_out_ready;
  logic [5:0]   lane_out_last = '0;
  logic [791:0] lane_out_data = '0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tdest;
  logic         error_zero_weight;
  logic [5:0]   done_event;
  logic [5:0]   stall_event;

  always #1 clk = ~clk;

  mfsr_normalizer u_dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .lane_out_valid    (lane_out_valid),
    .lane_out_ready    (lane_out_ready),
    .lane_out_last     (lane_out_last),
    .lane_out_data     (lane_out_data),
    .gate_enable_copy  (6'h3F),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tdest      (m_axis_tdest),
    .error_zero_weight (error_zero_weight),
    .done_event        (done_event),
    .stall_event       (stall_event)
  );

  // ---------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------
  function automatic logic [11:0] normalize(input logic [27:0] s, input logic [15:0] w);
    longint unsigned q;
    if (w == 0) return 12'd0;
    q = (2 * longint'(s) + longint'(w)) / (2 * longint'(w));
    return (q > 4095) ? 12'd4095 : 12'(q);
  endfunction

  function automatic logic [131:0] make_record(input int unsigned lane, input int unsigned index);
    logic [27:0] s [3];
    logic [15:0] w [3];
    for (int c = 0; c < 3; c++) begin
      case ($urandom_range(5))
        0: w[c] = 16'd0;
        1: w[c] = 16'(1 + $urandom_range(3));
        2: w[c] = 16'hFFFF - 16'($urandom_range(3));
        default: w[c] = 16'($urandom);
      endcase
      case ($urandom_range(4))
        0: s[c] = 28'hFFF_FFFF;
        1: s[c] = 28'(w[c]) * 28'($urandom_range(4096)) + 28'(w[c] >> 1) - 28'($urandom_range(1));
        default: s[c] = 28'($urandom);
      endcase
    end
    return {w[2], w[1], w[0], s[2], s[1], s[0]};
  endfunction

  // fixed arrays, because arrays of queues misbehave in the simulator
  logic [131:0] records [6][8192];
  int unsigned  record_write [6];
  int unsigned  record_read [6];
  int unsigned  sent [6];
  int unsigned  received [6];
  int unsigned  beats_seen;
  int unsigned  errors;
  int unsigned  zero_seen;
  longint unsigned first_cycle;
  longint unsigned cycle = 0;

  function automatic logic [35:0] expected_pixel(input logic [131:0] r);
    return {normalize(r[27:0], r[99:84]), normalize(r[55:28], r[115:100]), normalize(r[83:56], r[131:116])};
  endfunction

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------
  // Each lane shows its next record with valid held until taken. The
  // bench drives and samples at the falling edge.
  int unsigned lane_index [6];
  logic [5:0]  taken = '0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (reset_n) begin
      for (int lane = 0; lane < 6; lane++) begin
        if (taken[lane]) begin
          lane_out_valid[lane] = 1'b0;
          sent[lane] = sent[lane] + 1;
        end
        if (!lane_out_valid[lane] && lane_index[lane] < pixels_per_lane
            && $urandom_range(99) < valid_percent) begin
          logic [131:0] r;
          r = make_record(lane, lane_index[lane]);
          records[lane][record_write[lane] % 8192] = r;
          record_write[lane] = record_write[lane] + 1;
          lane_out_valid[lane] = 1'b1;
          lane_out_data[132*lane +: 132] = r;
          lane_out_last[lane] = ((lane_index[lane] + 1) % unit_pixels == 0) || (lane_index[lane] + 1 == pixels_per_lane);
          lane_index[lane] = lane_index[lane] + 1;
        end
      end
    end
    taken = lane_out_valid & lane_out_ready;
  end

  // ---------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------
  int unsigned unit_position [6];

  always @(negedge clk) begin
    m_axis_tready = ($urandom_range(99) < ready_percent);
    if (error_zero_weight) begin
      zero_seen = zero_seen + 1;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      int lane;
      lane = int'(m_axis_tdest);
      if (beats_seen == 0) begin
        first_cycle = cycle;
      end
      beats_seen = beats_seen + 1;
      if (m_axis_tdata[127:108] != 0) begin
        $display("ERROR: nonzero upper bits");
        errors++;
      end
      for (int p = 0; p < 3; p++) begin
        logic [35:0] got;
        got = m_axis_tdata[36*p +: 36];
        if (record_read[lane] == record_write[lane]) begin
          $display("ERROR: lane %0d beat with no record", lane);
          errors++;
        end else begin
          logic [131:0] r;
          r = records[lane][record_read[lane] % 8192];
          record_read[lane] = record_read[lane] + 1;
          if (got !== expected_pixel(r)) begin
            $display("ERROR: lane %0d pixel %0d got %h expected %h", lane, received[lane], got, expected_pixel(r));
            errors++;
          end
          received[lane]++;
        end
      end
      unit_position[lane] += 3;
      if (m_axis_tlast !== (unit_position[lane] % unit_pixels == 0)) begin
        $display("ERROR: lane %0d tlast %0d at pixel %0d", lane, m_axis_tlast, received[lane]);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------
  initial begin
    int unsigned total;
    void'($value$plusargs("pixels=%d", pixels_per_lane));
    void'($value$plusargs("valid=%d", valid_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate_minimum=%f", rate_minimum));
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    #0.5 reset_n = 1'b1;
    total = 0;
    for (int wait_cycles = 0; wait_cycles < 200000; wait_cycles++) begin
      @(posedge clk);
      total = 0;
      for (int lane = 0; lane < 6; lane++) begin
        total += received[lane];
      end
      if (total == 6 * pixels_per_lane) begin
        break;
      end
    end
    if (total != 6 * pixels_per_lane) begin
      $display("ERROR: received %0d of %0d pixels", total, 6 * pixels_per_lane);
      errors++;
    end
    if (zero_seen == 0) begin
      $display("ERROR: no zero-weight event seen");
      errors++;
    end
    $display("normalizer: %0d pixels, %0d beats, %0d cycles from first beat, %0.3f pixels per cycle",
             total, beats_seen, cycle - first_cycle, real'(total) / real'(cycle - first_cycle));
    if (real'(total) / real'(cycle - first_cycle) < rate_minimum) begin
      $display("ERROR: fewer than %0.3f pixels per cycle", rate_minimum);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
