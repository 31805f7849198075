// ------------------------------------------------------------------
// tb_regblock.sv : register block crossing under random clocks and resets
// ------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_regblock;

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------
  int unsigned merge_half  = 476;
  int unsigned fabric_half = 1250;
  int unsigned rounds      = 40;
  int unsigned seed        = 1;

  logic merge_clk    = 1'b0;
  logic fabric_clk   = 1'b0;
  logic merge_rst_n  = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("merge_half=%d", merge_half));
    void'($value$plusargs("fabric_half=%d", fabric_half));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always #(merge_half) merge_clk = ~merge_clk;

  initial begin
    #(($urandom % 1999) + 1);
    forever #(fabric_half) fabric_clk = ~fabric_clk;
  end

  logic merge_reset_n;
  logic fabric_reset_n;
  logic merge_alive;
  logic fabric_alive;

  mfsr_reset_sync u_merge_reset_sync (
    .clk       (merge_clk),
    .rst_n_in  (merge_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (merge_reset_n)
  );

  mfsr_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (fabric_reset_n)
  );

  mfsr_sync #(.WIDTH(1)) u_merge_to_fabric (
    .clk (fabric_clk),
    .d   (merge_reset_n),
    .q   (merge_alive)
  );

  mfsr_sync #(.WIDTH(1)) u_fabric_to_merge (
    .clk (merge_clk),
    .d   (fabric_reset_n),
    .q   (fabric_alive)
  );

  // ---------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        error_dest = 1'b0;
  logic [5:0]  done_event = '0;
  logic [5:0]  stall_event = '0;
  logic [5:0]  lane_enable;
  logic [1:0]  cfa;
  logic        image_valid;

  mfsr_regblock u_dut (
    .fabric_clk        (fabric_clk),
    .fabric_reset_n    (fabric_reset_n),
    .merge_alive       (merge_alive),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (1'b1),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .merge_clk         (merge_clk),
    .merge_reset_n     (merge_reset_n),
    .fabric_alive      (fabric_alive),
    .error_dest        (error_dest),
    .error_disabled    (1'b0),
    .error_kind        (1'b0),
    .error_order       (1'b0),
    .error_header      (1'b0),
    .error_zero_weight (1'b0),
    .error_framing     (1'b0),
    .done_event        (done_event),
    .stall_event       (stall_event),
    .lane_busy         (6'h15),
    .lane_enable       (lane_enable),
    .cfa               (cfa),
    .image_valid       (image_valid)
  );

  int unsigned errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // ---------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s read %h, expected %h", name, data, value));
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    for (int attempt = 0; attempt < 300; attempt++) begin
      ahb_read(address, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("%s never reached %h (last %h)", name, value, data));
  endtask

  // ---------------------------------------------------------------
  // Merge-domain events
  // ---------------------------------------------------------------
  // Done and stall events are counted here while enabled. An error event
  // is raised in the cycle of every apply, where it must survive a clear.
  logic        events_on = 1'b0;
  logic        error_on_apply = 1'b0;
  int unsigned done_total [6];
  int unsigned stall_total [6];

  always @(negedge merge_clk) begin
    done_event  = '0;
    stall_event = '0;
    error_dest  = error_on_apply & u_dut.apply;
    if (events_on && merge_reset_n) begin
      for (int lane = 0; lane < 6; lane++) begin
        done_event[lane]  = ($urandom_range(99) < 10);
        stall_event[lane] = ($urandom_range(99) < 60);
        done_total[lane]  += int'(done_event[lane]);
        stall_total[lane] += int'(stall_event[lane]);
      end
    end
    if (!merge_reset_n) begin
      for (int lane = 0; lane < 6; lane++) begin
        done_total[lane]  = 0;
        stall_total[lane] = 0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------
  logic [31:0] lane_enable_written;
  logic [31:0] cfa_written;

  task automatic check_applied(input string name);
    poll(12'h00C, 32'h3, 32'h3, name);
    if (lane_enable !== lane_enable_written[5:0] || cfa !== cfa_written[1:0]) begin
      fail($sformatf("%s: shadow %h %h, written %h %h", name, lane_enable, cfa,
                     lane_enable_written[5:0], cfa_written[1:0]));
    end
  endtask

  task automatic random_writes(input int count);
    for (int write = 0; write < count; write++) begin
      if ($urandom_range(1)) begin
        lane_enable_written = $urandom & 32'h3F;
        ahb_write(12'h004, lane_enable_written);
      end else begin
        cfa_written = $urandom & 32'h3;
        ahb_write(12'h008, cfa_written);
      end
      repeat ($urandom_range(3)) @(negedge fabric_clk);
    end
  endtask

  initial begin
    logic [31:0] data;

    lane_enable_written = 0;
    cfa_written = 0;
    #1;
    fork
      begin
        repeat (64) @(posedge merge_clk);
        merge_rst_n = 1'b1;
      end
      begin
        repeat (24) @(posedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge fabric_clk);
    expect_read(12'h000, 32'h4D46_5352, "ID");
    check_applied("first image");

    // writes racing the handshake are never lost
    for (int round = 0; round < 10; round++) begin
      random_writes(8);
      check_applied("after writes");
    end
    expect_read(12'h00C, 32'h0000_1503, "STATUS with lane busy");

    // exact counters through the snapshot
    events_on = 1'b1;
    repeat (3000) @(posedge merge_clk);
    events_on = 1'b0;
    repeat (60) @(posedge fabric_clk);
    for (int lane = 0; lane < 6; lane++) begin
      expect_read(12'(32 + 8 * lane), done_total[lane], $sformatf("DONE_COUNT_%0d", lane));
      expect_read(12'(36 + 8 * lane), stall_total[lane], $sformatf("STALL_COUNT_%0d", lane));
    end
    expect_read(12'h010, 32'h3F, "IRQ_STATUS from done events");
    ahb_write(12'h014, 32'h01);
    repeat (40) @(posedge fabric_clk);
    if (irq !== 1'b1) fail("irq low with lane 0 done enabled");
    ahb_write(12'h010, 32'h01);
    repeat (40) @(posedge fabric_clk);
    if (irq !== 1'b0) fail("irq high after clear");
    expect_read(12'h010, 32'h3E, "IRQ_STATUS after W1C of bit 0");

    // a flag set in the cycle of its clear stays set
    error_on_apply = 1'b1;
    repeat (100) @(posedge merge_clk);
    ahb_write(12'h018, 32'h01);
    repeat (100) @(posedge merge_clk);
    error_on_apply = 1'b0;
    ahb_write(12'h018, 32'h01);
    repeat (60) @(posedge fabric_clk);
    expect_read(12'h018, 32'h00, "ERROR after last clear");

    // resets in every phase of the handshake, with writes racing a merge
    // reset, and an access in the first cycle after a fabric reset
    for (int round = 0; round < rounds; round++) begin
      int choice;
      choice = $urandom_range(2);
      if (choice == 0) begin
        fork
          random_writes(6);
          begin
            #($urandom_range(1, 20000));
            merge_rst_n = 1'b0;
            repeat (64) @(posedge merge_clk);
            repeat (24) @(posedge fabric_clk);
            #($urandom_range(1, 3000)) merge_rst_n = 1'b1;
          end
        join
      end else begin
        #($urandom_range(1, 20000));
        if (choice == 2) merge_rst_n = 1'b0;
        #($urandom_range(0, 3000));
        fabric_rst_n = 1'b0;
        lane_enable_written = 0;
        cfa_written = 0;
        repeat (24) @(posedge fabric_clk);
        repeat (64) @(posedge merge_clk);
        if (choice == 2) begin
          #($urandom_range(1, 3000)) merge_rst_n = 1'b1;
        end
        #($urandom_range(1, 3000)) fabric_rst_n = 1'b1;
        if (irq !== 1'b0) fail("irq high after fabric reset");

        // address phase at the first edge after release is ignored
        ahb_write(12'h008, 32'h3);
        expect_read(12'h008, 32'h0, "write in the first cycle after fabric reset");
      end
      expect_read(12'h004, lane_enable_written, "LANE_EN after reset");
      check_applied($sformatf("after reset round %0d kind %0d", round, choice));
      random_writes(3);
      check_applied("writes after reset");
    end

    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
