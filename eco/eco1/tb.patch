# ------------------------------------------------------------------
# tb.patch : release 1.1 ERROR response, testbench
# ------------------------------------------------------------------

--- a/tb/mfsr_ahb_master.sv
+++ b/tb/mfsr_ahb_master.sv
@@ -37,8 +37,10 @@
   // edge, so that the address phase falls in the cycle after that edge.
   // Signals are driven a little after the rising edge and sampled at the
   // falling one, to stay clear of the order in which processes wake.
+  // OKAY takes one data-phase cycle. ERROR takes two, the first with
+  // hreadyout 0, and reads 0 in both.
   task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
-                          input bit [2:0] size, output bit [31:0] read_data);
+                          input bit [2:0] size, output bit [31:0] read_data, input bit error = 0);
     #0.2;
     hsel   = 1;
     haddr  = address;
@@ -57,36 +59,62 @@
     hwrite = 0;
     hwdata = write ? data : 32'hdead_beef;
     @(negedge clk);
-    while (!hreadyout) begin
+    if (error) begin
+      check_cycle(address, 0, 1, 1);
       @(posedge clk);
       @(negedge clk);
     end
+    check_cycle(address, 1, error, error);
     read_data = hrdata;
-    if (hresp !== 1'b0) begin
-      $display("MISS AHB response %b at address %h", hresp, address);
-      errors++;
-    end
     @(posedge clk);
   endtask
 
-  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [2:0] size = 3'd2);
+  function automatic void check_cycle(bit [11:0] address, bit ready, bit response, bit zero);
+    if (hreadyout !== ready || hresp !== response || (zero && hrdata !== 32'h0)) begin
+      $display("MISS AHB hreadyout %b hresp %b hrdata %h at address %h, expected %b %b", hreadyout,
+               hresp, hrdata, address, ready, response);
+      errors++;
+    end
+  endfunction
+
+  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [2:0] size = 3'd2,
+                       input bit error = 0);
     bit [31:0] unused;
     @(posedge clk);
-    transfer(1, address, data, size, unused);
+    transfer(1, address, data, size, unused, error);
   endtask
 
-  task automatic read(input bit [11:0] address, output bit [31:0] data);
+  task automatic read(input bit [11:0] address, output bit [31:0] data, input bit error = 0);
     @(posedge clk);
-    transfer(0, address, 32'd0, 3'd2, data);
+    transfer(0, address, 32'd0, 3'd2, data, error);
   endtask
 
-  task automatic write_now(input bit [11:0] address, input bit [31:0] data);
+  task automatic write_now(input bit [11:0] address, input bit [31:0] data, input bit error = 0);
     bit [31:0] unused;
-    transfer(1, address, data, 3'd2, unused);
+    transfer(1, address, data, 3'd2, unused, error);
+  endtask
+
+  task automatic read_now(input bit [11:0] address, output bit [31:0] data, input bit error = 0);
+    transfer(0, address, 32'd0, 3'd2, data, error);
   endtask
 
-  task automatic read_now(input bit [11:0] address, output bit [31:0] data);
-    transfer(0, address, 32'd0, 3'd2, data);
+  // One cycle of a pipelined sequence, from a caller that has just passed
+  // a rising edge. The address and control start the next transfer, and
+  // hwdata belongs to the transfer in its data phase.
+  task automatic drive(input bit select, input bit [1:0] trans, input bit write,
+                       input bit [11:0] address, input bit [31:0] data, output logic ready,
+                       output logic response, output logic [31:0] read_data);
+    #0.2;
+    hsel   = select;
+    htrans = trans;
+    hwrite = write;
+    haddr  = address;
+    hwdata = data;
+    @(negedge clk);
+    ready     = hreadyout;
+    response  = hresp;
+    read_data = hrdata;
+    @(posedge clk);
   endtask
 
 endmodule
--- a/tb/mfsr_tb.sv
+++ b/tb/mfsr_tb.sv
@@ -86,6 +86,7 @@
   logic [3:0]   ahb_hprot;
   logic         ahb_hmastlock;
   logic [31:0]  ahb_hwdata;
+  logic         ahb_hready;
   logic [31:0]  ahb_hrdata;
   logic         ahb_hreadyout;
   logic         ahb_hresp;
@@ -117,7 +118,7 @@
     .ahb_hprot     (ahb_hprot),
     .ahb_hmastlock (ahb_hmastlock),
     .ahb_hwdata    (ahb_hwdata),
-    .ahb_hready    (ahb_hreadyout),
+    .ahb_hready    (ahb_hready),
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hreadyout (ahb_hreadyout),
     .ahb_hresp     (ahb_hresp),
@@ -210,6 +211,70 @@
     end
 
   // ================================================================
+  // AHB-Lite response
+  // ================================================================
+  // The expected response of every fabric cycle follows from the address
+  // phases taken and the reset pin. The model's synchronizer clears at
+  // once and lets the third edge after the release take an address phase.
+  // hready_low stands for another slave's wait state, so it is only set
+  // while this slave has no data phase.
+  localparam int RESPONSE_OKAY   = 0;
+  localparam int RESPONSE_FIRST  = 1;
+  localparam int RESPONSE_SECOND = 2;
+
+  bit        hready_low = 0;
+  bit [1:0]  fabric_sync = 0;
+  bit        response_reset = 1;
+  int        response_cycle = RESPONSE_OKAY;
+  bit        bus_taken = 0;
+  bit [11:0] bus_address = 0;
+  longint    fabric_reset_start = 0;
+
+  assign ahb_hready = ahb_hreadyout & !hready_low;
+
+  // Listed words, at any byte offset
+  function automatic bit listed(bit [11:0] address);
+    bit [11:0] word;
+    word = {address[11:2], 2'b00};
+    return word <= REG_ERROR || (word >= REG_DONE && word <= REG_STALL + 12'h28);
+  endfunction
+
+  always @(negedge fabric_rst_n) begin
+    fabric_sync = 2'b00;
+    fabric_reset_start = merge_cycle;
+  end
+
+  always @(posedge fabric_clk) begin
+    response_reset = !fabric_sync[1];
+    if (response_reset)
+      response_cycle = RESPONSE_OKAY;
+    else if (response_cycle == RESPONSE_FIRST)
+      response_cycle = RESPONSE_SECOND;
+    else if (bus_taken && !listed(bus_address))
+      response_cycle = RESPONSE_FIRST;
+    else
+      response_cycle = RESPONSE_OKAY;
+    fabric_sync = {fabric_sync[0], fabric_rst_n};
+  end
+
+  // Checked at the falling edge, where the bus is also sampled for the
+  // next rising one. The first two edges may still show the start state.
+  always @(negedge fabric_clk) begin
+    if (fabric_cycle >= 2) begin
+      if (ahb_hreadyout !== (response_cycle != RESPONSE_FIRST)
+          || ahb_hresp !== (response_cycle != RESPONSE_OKAY))
+        miss($sformatf("hreadyout %b hresp %b in fabric cycle %0d, expected %b %b", ahb_hreadyout,
+                       ahb_hresp, fabric_cycle, response_cycle != RESPONSE_FIRST,
+                       response_cycle != RESPONSE_OKAY));
+      if ((response_cycle != RESPONSE_OKAY || response_reset) && ahb_hrdata !== 32'h0)
+        miss($sformatf("hrdata %h in fabric cycle %0d of an ERROR response or reset", ahb_hrdata,
+                       fabric_cycle));
+    end
+    bus_taken   = ahb_hsel && ahb_hready && ahb_htrans[1];
+    bus_address = ahb_haddr;
+  end
+
+  // ================================================================
   // Throughput window
   // ================================================================
   bit     measuring = 0;
@@ -345,9 +410,10 @@
   // ================================================================
   // Register helpers
   // ================================================================
-  task automatic check_reg(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1);
+  task automatic check_reg(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1,
+                           bit error = 0);
     bit [31:0] value;
-    ahb.read(address, value);
+    ahb.read(address, value, error);
     if ((value & mask) !== (expected & mask))
       miss($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
   endtask
@@ -990,9 +1056,9 @@
     ahb.write(REG_DONE, 32'hffff_ffff);
     ahb.write(REG_STALL + 12'h28, 32'hffff_ffff);
     foreach (unlisted[k])
-      ahb.write(unlisted[k], 32'hffff_ffff);
+      ahb.write(unlisted[k], 32'hffff_ffff, 3'd2, 1);
     foreach (unlisted[k])
-      check_reg(unlisted[k], 32'h0);
+      check_reg(unlisted[k], 32'h0, '1, 1);
     check_reg(REG_ID, ID_VALUE);
     check_reg(REG_LANE_EN, 32'h2a);
     check_reg(REG_CFA, 32'h2);
@@ -1081,6 +1147,252 @@
   endtask
 
   // ================================================================
+  // AHB-Lite ERROR response
+  // ================================================================
+  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
+  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
+  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
+  localparam bit [1:0] HTRANS_SEQ    = 2'b11;
+
+  bit [31:0]   listed_words [32];
+  logic [31:0] bus_data;
+
+  function automatic bit [31:0] expected_read(bit [11:0] address);
+    return listed(address) ? listed_words[address[6:2]] : 32'h0;
+  endfunction
+
+  task automatic check_listed();
+    for (int word = 0; word < 32; word++)
+      if (listed(12'(4 * word)))
+        check_reg(12'(4 * word), listed_words[word]);
+  endtask
+
+  // One cycle of direct drive from just after a rising edge, with the
+  // response expected in it. stall lowers ahb_hready for the cycle.
+  task automatic bus(bit select, bit [1:0] trans, bit write, bit [11:0] address, bit [31:0] data,
+                     int expected, bit stall = 0);
+    logic ready;
+    logic response;
+    #0.1;
+    hready_low = stall;
+    ahb.drive(select, trans, write, address, data, ready, response, bus_data);
+    if (ready !== (expected != RESPONSE_FIRST) || response !== (expected != RESPONSE_OKAY))
+      miss($sformatf("bus cycle at %h: hreadyout %b hresp %b, expected %b %b", address, ready,
+                     response, expected != RESPONSE_FIRST, expected != RESPONSE_OKAY));
+  endtask
+
+  task automatic check_bus_data(bit [31:0] expected, string what);
+    if (bus_data !== expected)
+      miss($sformatf("%s reads %h, expected %h", what, bus_data, expected));
+  endtask
+
+  // Holds a fabric reset for its minimum length with an unlisted write
+  // presented in every cycle, then releases it just after a fabric edge
+  task automatic hold_fabric_reset();
+    while (fabric_reset_edges < FABRIC_RESET_CYCLES
+           || merge_cycle - fabric_reset_start < MERGE_RESET_CYCLES)
+      bus(1, HTRANS_NONSEQ, 1, 12'h050, 32'hffff_ffff, RESPONSE_OKAY);
+    #0.1;
+    fabric_rst_n = 1;
+  endtask
+
+  task automatic run_ahb_error();
+    bit [11:0] boundary [10] = '{REG_ID, REG_IRQ_ENABLE, REG_ERROR, 12'h01C, REG_DONE, 12'h04C,
+                                 12'h050, 12'h7FC, 12'h800, 12'hFFC};
+    real       phase [2] = '{0.7, 1.9};
+    bit [31:0] value;
+    longint    start;
+    start_run();
+    configure(6'h1f, 1, 7'h15);
+    source.push(probe_beat(6, KIND_HEADER));
+    check_errors(ERROR_DEST);
+    poll_reg(REG_IRQ_STATUS, 32'h40);
+    listed_words = '{0: ID_VALUE, 1: 32'h1f, 2: 32'h1, 3: 32'h3, 4: 32'h40, 5: 32'h15, 6: 32'h01,
+                     default: 32'h0};
+
+    // Every word at a rotating byte offset, then the boundaries at each
+    check_listed();
+    for (int word = 0; word < 1024; word++)
+      check_reg({10'(word), 2'(word)}, expected_read({10'(word), 2'b00}), '1,
+                !listed({10'(word), 2'b00}));
+    foreach (boundary[k])
+      for (int offset = 1; offset < 4; offset++)
+        check_reg(boundary[k] + 12'(offset), expected_read(boundary[k]), '1, !listed(boundary[k]));
+
+    // Unlisted writes change no register and start no transfer
+    for (int word = 0; word < 1024; word++)
+      if (!listed({10'(word), 2'b00})) begin
+        ahb.write({10'(word), 2'(word + 1)}, 32'hffff_ffff, 3'd2, 1);
+        ahb.read_now(REG_STATUS, value);
+        if (value[0] !== 1'b1)
+          miss($sformatf("STATUS.APPLIED 0 after an unlisted write to %h", {10'(word), 2'(word + 1)}));
+      end
+
+    // Boundary writes at each byte offset. ERROR gets zeros, read-only
+    // words ignore theirs.
+    foreach (boundary[k])
+      for (int offset = 0; offset < 4; offset++)
+        ahb.write(boundary[k] + 12'(offset), boundary[k] == REG_ERROR ? 32'h0 : 32'hffff_ff80 | offset,
+                  3'd2, !listed(boundary[k]));
+    listed_words[5] = 32'h03;
+    wait_applied();
+    repeat (40)
+      @(posedge fabric_clk);
+    check_listed();
+
+    // Address phases not taken: IDLE, BUSY, hsel 0, ahb_hready low
+    @(posedge fabric_clk);
+    bus(1, HTRANS_IDLE,   1, 12'h01C, 32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_BUSY,   1, 12'h050, 32'hffff_ffff, RESPONSE_OKAY);
+    bus(0, HTRANS_NONSEQ, 1, 12'hFFC, 32'hffff_ffff, RESPONSE_OKAY);
+    bus(0, HTRANS_SEQ,    0, 12'h800, 32'hffff_ffff, RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 0, 12'h7FC, 32'hffff_ffff, RESPONSE_OKAY, 1);
+    bus(1, HTRANS_NONSEQ, 0, 12'h7FC, 32'h0,         RESPONSE_OKAY, 1);
+    bus(1, HTRANS_NONSEQ, 0, 12'h7FC, 32'h0,         RESPONSE_OKAY);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_FIRST);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_SECOND);
+    bus(1, HTRANS_BUSY,   0, 12'h01C, 32'h0,         RESPONSE_OKAY);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
+
+    // Unlisted write, then unlisted write held through the first cycle
+    bus(1, HTRANS_NONSEQ, 1, 12'h01C, 32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, 12'h050, 32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, 12'h050, 32'hffff_ffff, RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'hffff_ffff, RESPONSE_FIRST);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
+
+    // Unlisted read, then ID
+    bus(1, HTRANS_NONSEQ, 0, 12'h7FC, 32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'h0,         RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'h0,         RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
+    check_bus_data(ID_VALUE, "ID after an ERROR response");
+
+    // Unlisted write, then a LANE_EN write and a read of it in its data phase
+    bus(1, HTRANS_NONSEQ, 1, 12'h800,      32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_LANE_EN,  32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, REG_LANE_EN,  32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 0, REG_LANE_EN,  32'h0000_0009, RESPONSE_OKAY);
+    bus(0, HTRANS_IDLE,   0, 12'h000,      32'h0,         RESPONSE_OKAY);
+    check_bus_data(32'h09, "LANE_EN after an ERROR response");
+    listed_words[1] = 32'h09;
+
+    // CFA write, then unlisted read. ID read, then unlisted read.
+    bus(1, HTRANS_NONSEQ, 1, REG_CFA, 32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 0, 12'h01C, 32'h2,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 0, 12'hFFC, 32'h0,         RESPONSE_OKAY);
+    check_bus_data(ID_VALUE, "ID after an ERROR response");
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_FIRST);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
+    listed_words[2] = 32'h2;
+
+    // Burst across the end of the map, ended with IDLE in the second cycle
+    bus(1, HTRANS_NONSEQ, 0, 12'h048, 32'h0, RESPONSE_OKAY);
+    bus(1, HTRANS_SEQ,    0, 12'h04C, 32'h0, RESPONSE_OKAY);
+    bus(1, HTRANS_SEQ,    0, 12'h050, 32'h0, RESPONSE_OKAY);
+    bus(1, HTRANS_SEQ,    0, 12'h054, 32'h0, RESPONSE_FIRST);
+    bus(1, HTRANS_IDLE,   0, 12'h054, 32'h0, RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, RESPONSE_OKAY);
+
+    // IRQ_ENABLE write presented in the first cycle and withdrawn in the
+    // second, then an unlisted one deselected in the second
+    bus(1, HTRANS_NONSEQ, 1, 12'h01C,        32'h0,  RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE, 32'h7f, RESPONSE_FIRST);
+    bus(1, HTRANS_IDLE,   1, REG_IRQ_ENABLE, 32'h7f, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 1, 12'h050,        32'h7f, RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE, 32'h7f, RESPONSE_FIRST);
+    bus(0, HTRANS_NONSEQ, 1, 12'h050,        32'h7f, RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000,        32'h7f, RESPONSE_OKAY);
+    wait_applied();
+    check_listed();
+
+    // STATUS.APPLIED falls with a listed write, and an unlisted write at
+    // any point of the transfer that carries it changes neither the
+    // register nor the time by which it is applied
+    ahb.write(REG_CFA, 32'h3);
+    ahb.read_now(REG_STATUS, value);
+    if (value[0] !== 1'b0)
+      miss("STATUS.APPLIED 1 directly after a write");
+    for (int delay = 0; delay < 24; delay++) begin
+      wait_applied();
+      ahb.write(REG_CFA, 32'(delay));
+      start = fabric_cycle;
+      repeat (delay)
+        @(posedge fabric_clk);
+      ahb.write_now(12'h050 + 12'(4 * delay), 32'hffff_ffff, 1);
+      poll_reg(REG_STATUS, 32'h1, 32'h1, 32 - int'(fabric_cycle - start));
+      ahb.write_now(12'hFFC, 32'hffff_ffff, 1);
+      ahb.read_now(REG_STATUS, value);
+      if (value[0] !== 1'b1)
+        miss($sformatf("STATUS.APPLIED 0 after an unlisted write %0d cycles into a transfer", delay));
+      check_reg(REG_CFA, 32'(delay & 3));
+    end
+    listed_words[2] = 32'h3;
+    check_listed();
+
+    // Unlisted read at each of the first three edges after a fabric
+    // reset. Only the third is out of reset.
+    for (int taken = 1; taken <= 3; taken++) begin
+      @(posedge fabric_clk);
+      #0.1;
+      fabric_rst_n = 0;
+      hold_fabric_reset();
+      repeat (taken - 1)
+        bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
+      bus(1, HTRANS_NONSEQ, 0, 12'h01C, 32'h0, RESPONSE_OKAY);
+      bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, taken == 3 ? RESPONSE_FIRST : RESPONSE_OKAY);
+      bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, taken == 3 ? RESPONSE_SECOND : RESPONSE_OKAY);
+      bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, RESPONSE_OKAY);
+    end
+
+    // Fabric reset asserted in the first or the second ERROR cycle,
+    // before and after its falling edge
+    for (int cycle = 1; cycle <= 2; cycle++)
+      foreach (phase[k]) begin
+        wait_applied();
+        @(posedge fabric_clk);
+        bus(1, HTRANS_NONSEQ, 1, 12'h050, 32'h0, RESPONSE_OKAY);
+        if (cycle == 1)
+          fork
+            #(phase[k]) fabric_rst_n = 0;
+          join_none
+        bus(1, HTRANS_NONSEQ, 0, 12'h01C, 32'hffff_ffff, RESPONSE_FIRST);
+        if (cycle == 2)
+          fork
+            #(phase[k]) fabric_rst_n = 0;
+          join_none
+        bus(1, HTRANS_NONSEQ, 0, 12'h01C, 32'hffff_ffff,
+            cycle == 1 ? RESPONSE_OKAY : RESPONSE_SECOND);
+        hold_fabric_reset();
+        repeat (2)
+          bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
+        bus(1, HTRANS_NONSEQ, 1, 12'h01C, 32'h0, RESPONSE_OKAY);
+        bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'h0, RESPONSE_FIRST);
+        bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'h0, RESPONSE_SECOND);
+        bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0, RESPONSE_OKAY);
+        check_bus_data(ID_VALUE, "ID after a fabric reset in an ERROR response");
+      end
+
+    // Registers after the resets, then W1C clears at byte offsets
+    wait_applied();
+    listed_words[1] = 32'h0;
+    listed_words[2] = 32'h0;
+    listed_words[5] = 32'h0;
+    check_listed();
+    ahb.write(REG_ERROR + 12'd3, 32'(ERROR_DEST));
+    poll_reg(REG_ERROR, 32'h0, '1, 32);
+    ahb.write(REG_IRQ_STATUS + 12'd2, 32'h40);
+    poll_reg(REG_IRQ_STATUS, 32'h0, '1, 32);
+    listed_words[4] = 32'h0;
+    listed_words[6] = 32'h0;
+    check_listed();
+  endtask
+
+  // ================================================================
   // Tile edges at full pace
   // ================================================================
   // Units whose motion changes at every tile column in every frame, the
@@ -1151,6 +1463,7 @@
       "resets":    run_resets();
       "reset_min": run_reset_min();
       "errors":    run_errors();
+      "ahb_error": run_ahb_error();
       "tile_edges": run_tile_edges();
       default:     miss($sformatf("unknown run %s", test_name));
     endcase
