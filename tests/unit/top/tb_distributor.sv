// ------------------------------------------------------------------
// tb_distributor.sv : distributor drop rules, word order and gates
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_distributor;

  int unsigned beats_to_send = 3000;
  int unsigned ready_percent = 60;
  int unsigned seed          = 1;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [2:0]   s_axis_tdest = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         image_valid = 1'b0;
  logic [5:0]   lane_enable = '0;
  logic [5:0]   lane_reset_n;
  logic [5:0]   gate_enable;
  logic [5:0]   gate_enable_copy;
  logic [5:0]   lane_busy;
  logic [5:0]   lane_in_valid;
  logic [5:0]   lane_in_ready = '0;
  logic [11:0]  lane_in_kind;
  logic [5:0]   lane_in_last;
  logic [383:0] lane_in_data;
  logic [5:0]   lane_idle = '1;
  logic [5:0]   lane_order_error = '0;
  logic         error_dest;
  logic         error_disabled;
  logic         error_kind;
  logic         error_order;
  logic         error_header;
  logic         error_framing;

  always #1 clk = ~clk;

  mfsr_distributor u_dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tuser       (s_axis_tuser),
    .image_valid        (image_valid),
    .lane_enable        (lane_enable),
    .lane_reset_n       (lane_reset_n),
    .gate_enable        (gate_enable),
    .gate_enable_copy   (gate_enable_copy),
    .lane_busy          (lane_busy),
    .lane_in_valid      (lane_in_valid),
    .lane_in_ready      (lane_in_ready),
    .lane_in_kind       (lane_in_kind),
    .lane_in_last       (lane_in_last),
    .lane_in_data       (lane_in_data),
    .lane_idle          (lane_idle),
    .lane_order_error   (lane_order_error),
    .lane_header_error  (6'd0),
    .lane_framing_error (6'd0),
    .error_dest         (error_dest),
    .error_disabled     (error_disabled),
    .error_kind         (error_kind),
    .error_order        (error_order),
    .error_header       (error_header),
    .error_framing      (error_framing)
  );

  int unsigned errors = 0;
  longint unsigned cycle = 0;

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ---------------------------------------------------------------
  // Expected words per lane
  // ---------------------------------------------------------------
  // fixed arrays, because arrays of queues misbehave in the simulator
  logic [66:0]  expected [6][16384];
  int unsigned  expect_write [6];
  int unsigned  expect_read [6];
  int unsigned  drops_expected [3];
  int unsigned  drops_seen [3];

  // ---------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------
  // Sampled at the falling edge. A lane's clock is modelled by its gate
  // enable, and a closed lane shows a stale high in_ready.
  always @(negedge clk) begin
    cycle = cycle + 1;
    for (int lane = 0; lane < 6; lane++) begin
      if (gate_enable[lane]) begin
        lane_in_ready[lane] = ($urandom_range(99) < ready_percent);
      end else begin
        lane_in_ready[lane] = 1'b1;
      end
      if (lane_in_valid[lane] && lane_in_ready[lane] && gate_enable[lane]) begin
        logic [66:0] word;
        word = {lane_in_kind[2*lane +: 2], lane_in_last[lane], lane_in_data[64*lane +: 64]};
        if (expect_read[lane] == expect_write[lane]) begin
          fail($sformatf("lane %0d unexpected word %h", lane, word));
        end else if (word !== expected[lane][expect_read[lane] % 16384]) begin
          fail($sformatf("lane %0d word %0d got %h expected %h", lane, expect_read[lane], word,
                         expected[lane][expect_read[lane] % 16384]));
          expect_read[lane]++;
        end else begin
          expect_read[lane]++;
        end
      end
    end
    drops_seen[0] += int'(error_dest);
    drops_seen[1] += int'(error_disabled);
    drops_seen[2] += int'(error_kind);
    if (lane_in_valid & ~gate_enable) begin
      fail("word presented to a closed lane");
    end
  end

  // ---------------------------------------------------------------
  // Source
  // ---------------------------------------------------------------
  task automatic send_beat(input int dest, input int kind, input logic last, input logic [255:0] data);
    s_axis_tvalid = 1'b1;
    s_axis_tdest  = 3'(dest);
    s_axis_tuser  = 2'(kind);
    s_axis_tlast  = last;
    s_axis_tdata  = data;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // the expectation is recorded when the beat is accepted by the lane rule
  task automatic expect_beat(input int dest, input int kind, input logic last, input logic [255:0] data);
    for (int word = 0; word < 4; word++) begin
      expected[dest][expect_write[dest] % 16384] = {2'(kind), last && word == 3, data[64*word +: 64]};
      expect_write[dest]++;
    end
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------
  initial begin
    int unsigned header_cycle;
    void'($value$plusargs("beats=%d", beats_to_send));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // reset: ready low, gates open, lanes held
    repeat (10) @(negedge clk);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready high in reset");
    if (gate_enable !== 6'h3F) fail("gates closed in reset");
    if (lane_reset_n !== 6'h00) fail("lane reset not driven in reset");
    reset_n = 1'b1;
    repeat (3) @(negedge clk);
    if (lane_reset_n !== 6'h3F) fail("lane reset pipeline not three deep");
    repeat (16) @(negedge clk);
    if (gate_enable !== 6'h3F) fail("gates closed before the hold ends");
    repeat (5) @(negedge clk);
    if (gate_enable !== 6'h00) fail("gates of disabled idle lanes open");

    // a header waits for the image, then for the lane to take its enable
    // The two-beat input buffer takes a second header while the first one
    // waits, and only then holds the port.
    expect_beat(2, 0, 1'b0, 256'h1234);
    send_beat(2, 0, 1'b0, 256'h1234);
    expect_beat(2, 0, 1'b0, 256'h5678);
    send_beat(2, 0, 1'b0, 256'h5678);
    repeat (20) @(negedge clk);
    if (s_axis_tready !== 1'b0 || lane_in_valid !== 6'h00) fail("headers not held before the image");
    image_valid = 1'b1;
    lane_enable = 6'h2F;
    header_cycle = 32'(cycle);
    while (lane_in_valid[2] !== 1'b1) @(negedge clk);
    $display("header to lane port %0d cycles after the image", 32'(cycle) - header_cycle);
    if (drops_seen[1] != 0) fail("header dropped although its lane is enabled");

    // random beats, with dropped ones
    for (int beat = 0; beat < beats_to_send; beat++) begin
      int dest;
      int kind;
      logic last;
      logic [255:0] data;
      dest = $urandom_range(7);
      kind = ($urandom_range(9) == 0) ? 3 : $urandom_range(2);
      last = $urandom_range(1);
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (dest > 5) begin
        drops_expected[0]++;
      end
      if (kind == 3) begin
        drops_expected[2]++;
      end
      if (dest <= 5 && !lane_enable[dest]) begin
        drops_expected[1]++;
      end
      if (dest <= 5 && kind != 3 && lane_enable[dest]) begin
        expect_beat(dest, kind, last, data);
      end
      send_beat(dest, kind, last, data);
      repeat ($urandom_range(2)) @(negedge clk);
    end
    repeat (100) @(negedge clk);

    for (int lane = 0; lane < 6; lane++) begin
      if (expect_read[lane] != expect_write[lane]) begin
        fail($sformatf("lane %0d got %0d of %0d words", lane, expect_read[lane], expect_write[lane]));
      end
    end
    for (int rule = 0; rule < 3; rule++) begin
      if (drops_seen[rule] != drops_expected[rule]) begin
        fail($sformatf("drop rule %0d flagged %0d, expected %0d", rule, drops_seen[rule], drops_expected[rule]));
      end
    end
    if (gate_enable !== 6'h2F) fail("gate enables do not follow the lane enables");

    // a busy lane being disabled takes its beats but no new header
    lane_idle[3] = 1'b0;
    repeat (3) @(negedge clk);
    lane_enable[3] = 1'b0;
    repeat (4) @(negedge clk);
    expect_beat(3, 2, 1'b1, {8{32'h3333_0000}});
    send_beat(3, 2, 1'b1, {8{32'h3333_0000}});
    send_beat(3, 0, 1'b0, 256'h5);
    drops_expected[1]++;
    for (int wait_cycles = 0; wait_cycles < 1000 && expect_read[3] != expect_write[3]; wait_cycles++) begin
      @(negedge clk);
    end
    if (drops_seen[1] != drops_expected[1]) fail("header for a lane being disabled not dropped");
    if (expect_read[3] != expect_write[3]) fail("beat for a busy lane being disabled not delivered");
    if (gate_enable[3] !== 1'b1) fail("gate of a busy lane closed");
    lane_idle[3] = 1'b1;
    repeat (20) @(negedge clk);
    if (gate_enable[3] !== 1'b0) fail("gate of a disabled lane open after it went idle");

    // lane error pulses pass only from clocked lanes
    lane_order_error = 6'h10;
    repeat (20) @(negedge clk);
    lane_order_error = 6'h00;
    if (order_seen != 0) fail("order error passed from a closed lane");
    lane_order_error = 6'h01;
    @(negedge clk);
    lane_order_error = 6'h00;
    repeat (5) @(negedge clk);
    if (order_seen != 1) fail($sformatf("order pulse of an open lane seen %0d times", order_seen));

    $display("distributor: %0d beats, words per lane %0d %0d %0d %0d %0d %0d, drops %0d %0d %0d",
             beats_to_send, expect_read[0], expect_read[1], expect_read[2], expect_read[3],
             expect_read[4], expect_read[5], drops_seen[0], drops_seen[1], drops_seen[2]);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  int unsigned order_seen = 0;

  always @(negedge clk) begin
    order_seen += int'(error_order);
  end

endmodule
