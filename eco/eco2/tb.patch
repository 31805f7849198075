--- a/tb/mfsr_ahb_master.sv
+++ b/tb/mfsr_ahb_master.sv
@@ -33,6 +33,15 @@
     hwdata    = '0;
   end
 
+  // Signals that the slave ignores, held for every later transfer. A
+  // transfer's own size argument still sets hsize.
+  function automatic void attributes(bit [2:0] size, bit [2:0] burst, bit [3:0] prot, bit lock);
+    hsize     = size;
+    hburst    = burst;
+    hprot     = prot;
+    hmastlock = lock;
+  endfunction
+
   // One single transfer, started by a caller that has just passed a rising
   // edge, so that the address phase falls in the cycle after that edge.
   // Signals are driven a little after the rising edge and sampled at the
--- a/tb/mfsr_tb.sv
+++ b/tb/mfsr_tb.sv
@@ -214,8 +214,9 @@
   // AHB-Lite response
   // ================================================================
   // The expected response of every fabric cycle follows from the address
-  // phases taken and the reset pin. The model's synchronizer clears at
-  // once and lets the third edge after the release take an address phase.
+  // phases taken, their hwrite and the reset pin. The model's synchronizer
+  // clears at once and lets the third edge after the release take an
+  // address phase.
   // hready_low stands for another slave's wait state, so it is only set
   // while this slave has no data phase.
   localparam int RESPONSE_OKAY   = 0;
@@ -227,6 +228,7 @@
   bit        response_reset = 1;
   int        response_cycle = RESPONSE_OKAY;
   bit        bus_taken = 0;
+  bit        bus_write = 0;
   bit [11:0] bus_address = 0;
   longint    fabric_reset_start = 0;
 
@@ -239,6 +241,17 @@
     return word <= REG_ERROR || (word >= REG_DONE && word <= REG_STALL + 12'h28);
   endfunction
 
+  function automatic bit read_only(bit [11:0] address);
+    bit [11:0] word;
+    word = {address[11:2], 2'b00};
+    return word == REG_ID || word == REG_STATUS || (word >= REG_DONE && word <= REG_STALL + 12'h28);
+  endfunction
+
+  // Unmapped transfers and read-only writes get the ERROR response
+  function automatic bit error_expected(bit write, bit [11:0] address);
+    return !listed(address) || (write && read_only(address));
+  endfunction
+
   always @(negedge fabric_rst_n) begin
     fabric_sync = 2'b00;
     fabric_reset_start = merge_cycle;
@@ -250,7 +263,7 @@
       response_cycle = RESPONSE_OKAY;
     else if (response_cycle == RESPONSE_FIRST)
       response_cycle = RESPONSE_SECOND;
-    else if (bus_taken && !listed(bus_address))
+    else if (bus_taken && error_expected(bus_write, bus_address))
       response_cycle = RESPONSE_FIRST;
     else
       response_cycle = RESPONSE_OKAY;
@@ -271,6 +284,7 @@
                        fabric_cycle));
     end
     bus_taken   = ahb_hsel && ahb_hready && ahb_htrans[1];
+    bus_write   = ahb_hwrite;
     bus_address = ahb_haddr;
   end
 
@@ -1051,10 +1065,10 @@
     check_reg(REG_LANE_EN, 32'h2a);
     ahb.write(REG_CFA, 32'h0000_0002, 3'd1);
     check_reg(REG_CFA, 32'h2);
-    ahb.write(REG_ID, 32'h0);
-    ahb.write(REG_STATUS, 32'hffff_ffff);
-    ahb.write(REG_DONE, 32'hffff_ffff);
-    ahb.write(REG_STALL + 12'h28, 32'hffff_ffff);
+    ahb.write(REG_ID, 32'h0, 3'd2, 1);
+    ahb.write(REG_STATUS, 32'hffff_ffff, 3'd2, 1);
+    ahb.write(REG_DONE, 32'hffff_ffff, 3'd2, 1);
+    ahb.write(REG_STALL + 12'h28, 32'hffff_ffff, 3'd2, 1);
     foreach (unlisted[k])
       ahb.write(unlisted[k], 32'hffff_ffff, 3'd2, 1);
     foreach (unlisted[k])
@@ -1229,11 +1243,11 @@
       end
 
     // Boundary writes at each byte offset. ERROR gets zeros, read-only
-    // words ignore theirs.
+    // words answer ERROR and ignore theirs.
     foreach (boundary[k])
       for (int offset = 0; offset < 4; offset++)
         ahb.write(boundary[k] + 12'(offset), boundary[k] == REG_ERROR ? 32'h0 : 32'hffff_ff80 | offset,
-                  3'd2, !listed(boundary[k]));
+                  3'd2, error_expected(1, boundary[k]));
     listed_words[5] = 32'h03;
     wait_applied();
     repeat (40)
@@ -1390,6 +1404,266 @@
     listed_words[4] = 32'h0;
     listed_words[6] = 32'h0;
     check_listed();
+
+    read_only_writes();
+  endtask
+
+  // ================================================================
+  // Read-only writes
+  // ================================================================
+  localparam bit [2:0] SIZE_WORD    = 3'd2;
+  localparam bit [2:0] BURST_SINGLE = 3'd0;
+  localparam bit [3:0] PROT_DATA    = 4'b0011;
+
+  // STATUS, ID and the writable registers against the model, read back
+  // to back from just after a rising edge
+  task automatic check_unchanged(string after);
+    int word [7] = '{3, 0, 1, 2, 4, 5, 6};
+    for (int k = 0; k <= 7; k++) begin
+      if (k < 7)
+        bus(1, HTRANS_NONSEQ, 0, 12'(4 * word[k]), 32'h0, RESPONSE_OKAY);
+      else
+        bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
+      if (k > 0 && bus_data !== listed_words[word[k - 1]])
+        miss($sformatf("register %h reads %h after %s, expected %h", 12'(4 * word[k - 1]), bus_data,
+                       after, listed_words[word[k - 1]]));
+    end
+  endtask
+
+  // Over 56 steps every hsize up to a word, every hburst and hprot and
+  // both hmastlock values appear
+  function automatic void vary_attributes(int step);
+    ahb.attributes(3'(step % 3), 3'(step / 3 % 8), 4'(5 * step % 16), step / 2 % 2 == 1);
+  endfunction
+
+  task automatic read_only_writes();
+    bit [11:0] read_only_words [14];
+    bit [11:0] writable_words [5] = '{REG_LANE_EN, REG_CFA, REG_IRQ_STATUS, REG_IRQ_ENABLE,
+                                      REG_ERROR};
+    bit [31:0] stored_bits [5] = '{32'h3f, 32'h3, 32'h0, 32'h7f, 32'h0};
+    real       phase [2] = '{0.7, 1.9};
+    bit [31:0] value;
+    bit [31:0] data;
+    bit [11:0] address;
+    longint    start;
+    int        step;
+
+    read_only_words[0] = REG_ID;
+    read_only_words[1] = REG_STATUS;
+    for (int k = 0; k < 12; k++)
+      read_only_words[k + 2] = REG_DONE + 12'(4 * k);
+
+    // Error flags set again, so that a stray clear would show
+    source.push(probe_beat(6, KIND_HEADER));
+    check_errors(ERROR_DEST);
+    poll_reg(REG_IRQ_STATUS, 32'h40);
+    listed_words[4] = 32'h40;
+    listed_words[6] = 32'h01;
+
+    // Writable words at every byte offset: OKAY, stored, and APPLIED
+    // cleared. The write-one-to-clear words get zeros.
+    step = 0;
+    for (int offset = 0; offset < 4; offset++)
+      foreach (writable_words[k]) begin
+        data = stored_bits[k] == 0 ? 32'h0 : $urandom;
+        wait_applied();
+        vary_attributes(step);
+        ahb.write(writable_words[k] + 12'(offset), data, 3'(step % 3));
+        ahb.read_now(REG_STATUS, value);
+        if (value[0] !== 1'b0)
+          miss($sformatf("STATUS.APPLIED 1 directly after a write to %h",
+                         writable_words[k] + 12'(offset)));
+        if (stored_bits[k] != 0)
+          listed_words[writable_words[k][6:2]] = data & stored_bits[k];
+        step++;
+      end
+    ahb.attributes(SIZE_WORD, BURST_SINGLE, PROT_DATA, 0);
+    wait_applied();
+    check_unchanged("writes to the writable words");
+
+    // Every read-only word at every byte offset, read with OKAY and
+    // written with ERROR under varied attributes
+    step = 0;
+    foreach (read_only_words[k])
+      for (int offset = 0; offset < 4; offset++) begin
+        address = read_only_words[k] + 12'(offset);
+        vary_attributes(step);
+        check_reg(address, listed_words[address[6:2]]);
+        ahb.write(address, 32'hffff_ffff, 3'(step % 3), 1);
+        ahb.attributes(SIZE_WORD, BURST_SINGLE, PROT_DATA, 0);
+        check_unchanged($sformatf("a write to %h", address));
+        step++;
+      end
+
+    // Read-only writes not taken: IDLE, BUSY, hsel 0 and ahb_hready low,
+    // within a locked burst
+    ahb.attributes(SIZE_WORD, 3'd1, 4'b1111, 1);
+    @(posedge fabric_clk);
+    bus(1, HTRANS_IDLE,   1, REG_ID,             32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_BUSY,   1, REG_STATUS,         32'hffff_ffff, RESPONSE_OKAY);
+    bus(0, HTRANS_NONSEQ, 1, REG_DONE,           32'hffff_ffff, RESPONSE_OKAY);
+    bus(0, HTRANS_SEQ,    1, REG_STALL + 12'h28, 32'hffff_ffff, RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_STALL,          32'hffff_ffff, RESPONSE_OKAY, 1);
+    bus(1, HTRANS_SEQ,    1, REG_STALL,          32'hffff_ffff, RESPONSE_OKAY, 1);
+    bus(1, HTRANS_SEQ,    1, REG_STALL,          32'hffff_ffff, RESPONSE_OKAY);
+    bus(1, HTRANS_BUSY,   1, REG_STALL + 12'h04, 32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_BUSY,   1, REG_STALL + 12'h04, 32'hffff_ffff, RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000,            32'h0,         RESPONSE_OKAY);
+    ahb.attributes(SIZE_WORD, BURST_SINGLE, PROT_DATA, 0);
+    check_unchanged("read-only writes not taken");
+
+    // Read-only writes next to unmapped writes and reads, in both orders
+    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, 12'h01C,           32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, 12'h01C,           32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 1, REG_DONE + 12'h10, 32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, REG_DONE + 12'h10, 32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 0, 12'h050,           32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 0, 12'h050,           32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 1, REG_ID,            32'h0,         RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, REG_ID,            32'h0,         RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000,           32'hffff_ffff, RESPONSE_FIRST);
+    bus(0, HTRANS_IDLE,   0, 12'h000,           32'hffff_ffff, RESPONSE_SECOND);
+    check_unchanged("read-only writes next to unmapped transfers");
+
+    // Read-only writes back to back, the second to STATUS twice, then a
+    // read of STATUS
+    bus(1, HTRANS_NONSEQ, 1, REG_DONE + 12'h14, 32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'h0,         RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'h0,         RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 0, REG_STATUS,        32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 0, REG_STATUS,        32'hffff_ffff, RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000,           32'h0,         RESPONSE_OKAY);
+    check_bus_data(listed_words[3], "STATUS directly after writes to it");
+    check_unchanged("read-only writes back to back");
+
+    // Read-only write then a CFA write read back in its data phase, a CFA
+    // read then a read-only write, an IRQ_ENABLE write then a read-only
+    // write, and a read-only write between reads of read-only words
+    data  = $urandom;
+    value = $urandom;
+    bus(1, HTRANS_NONSEQ, 1, REG_STALL,         32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_CFA,           32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, REG_CFA,           32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 0, REG_CFA,           data,          RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_ID,            32'h0,         RESPONSE_OKAY);
+    check_bus_data(data & 32'h3, "CFA directly after a read-only write");
+    bus(1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE,    32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE,    32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 1, REG_DONE + 12'h28, value,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 0, REG_IRQ_ENABLE,    32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 0, REG_IRQ_ENABLE,    32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 0, REG_ID,            32'h0,         RESPONSE_OKAY);
+    check_bus_data(value & 32'h7f, "IRQ_ENABLE after a read-only write");
+    bus(1, HTRANS_NONSEQ, 1, REG_STATUS,        32'h0,         RESPONSE_OKAY);
+    check_bus_data(ID_VALUE, "ID before a read-only write");
+    bus(1, HTRANS_NONSEQ, 0, REG_DONE,          32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_NONSEQ, 0, REG_DONE,          32'hffff_ffff, RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000,           32'h0,         RESPONSE_OKAY);
+    check_bus_data(listed_words[8], "DONE_COUNT_0 directly after a read-only write");
+    listed_words[2] = data & 32'h3;
+    listed_words[5] = value & 32'h7f;
+    wait_applied();
+    check_unchanged("read-only writes next to OKAY transfers");
+
+    // Reads of read-only words in the data phase of writable writes
+    data = $urandom;
+    bus(1, HTRANS_NONSEQ, 1, REG_LANE_EN,       32'h0, RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 0, REG_ID,            data,  RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_ERROR,         32'h0, RESPONSE_OKAY);
+    check_bus_data(ID_VALUE, "ID directly after a LANE_EN write");
+    bus(1, HTRANS_NONSEQ, 0, REG_STALL + 12'h10, 32'h0, RESPONSE_OKAY);
+    bus(0, HTRANS_IDLE,   0, 12'h000,            32'h0, RESPONSE_OKAY);
+    check_bus_data(listed_words[13], "STALL_COUNT_2 directly after an ERROR write");
+    listed_words[1] = data & 32'h3f;
+    wait_applied();
+    check_unchanged("reads of read-only words after writes");
+
+    // Read-only write presented in the first ERROR cycle only, then one
+    // deselected in the second
+    bus(1, HTRANS_NONSEQ, 1, 12'h01C,    32'h0,         RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_ID,     32'hffff_ffff, RESPONSE_FIRST);
+    bus(1, HTRANS_IDLE,   1, REG_ID,     32'hffff_ffff, RESPONSE_SECOND);
+    bus(1, HTRANS_NONSEQ, 1, 12'h050,    32'hffff_ffff, RESPONSE_OKAY);
+    bus(1, HTRANS_NONSEQ, 1, REG_STATUS, 32'hffff_ffff, RESPONSE_FIRST);
+    bus(0, HTRANS_NONSEQ, 1, REG_STATUS, 32'hffff_ffff, RESPONSE_SECOND);
+    bus(0, HTRANS_IDLE,   0, 12'h000,    32'h0,         RESPONSE_OKAY);
+    check_unchanged("read-only writes withdrawn");
+
+    // Read-only write at each cycle of the transfer that carries a CFA
+    // write. APPLIED rises no later than without it and then stays 1.
+    for (int delay = 0; delay < 24; delay++) begin
+      address = read_only_words[delay % 14] + 12'(delay % 4);
+      wait_applied();
+      ahb.write(REG_CFA, 32'(delay));
+      start = fabric_cycle;
+      repeat (delay)
+        @(posedge fabric_clk);
+      ahb.write_now(address, 32'hffff_ffff, 1);
+      poll_reg(REG_STATUS, 32'h1, 32'h1, 32 - int'(fabric_cycle - start));
+      ahb.write_now(address, 32'hffff_ffff, 1);
+      ahb.read_now(REG_STATUS, value);
+      if (value[0] !== 1'b1)
+        miss($sformatf("STATUS.APPLIED 0 after a write to %h %0d cycles into a transfer", address,
+                       delay));
+      listed_words[2] = 32'(delay & 3);
+      check_unchanged($sformatf("a write to %h %0d cycles into a transfer", address, delay));
+    end
+
+    // Read-only write at each of the first three edges after a fabric
+    // reset. Only the third is out of reset.
+    for (int taken = 1; taken <= 3; taken++) begin
+      @(posedge fabric_clk);
+      #0.1;
+      fabric_rst_n = 0;
+      hold_fabric_reset();
+      repeat (taken - 1)
+        bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
+      bus(1, HTRANS_NONSEQ, 1, read_only_words[taken], 32'h0, RESPONSE_OKAY);
+      bus(0, HTRANS_IDLE,   0, 12'h000, 32'hffff_ffff, taken == 3 ? RESPONSE_FIRST : RESPONSE_OKAY);
+      bus(0, HTRANS_IDLE,   0, 12'h000, 32'hffff_ffff, taken == 3 ? RESPONSE_SECOND : RESPONSE_OKAY);
+      bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
+    end
+    listed_words[1] = 32'h0;
+    listed_words[2] = 32'h0;
+    listed_words[5] = 32'h0;
+    wait_applied();
+    check_unchanged("read-only writes at the first edges after a fabric reset");
+
+    // Fabric reset asserted in the first or the second ERROR cycle of a
+    // read-only write, before and after its falling edge, then a
+    // read-only write at the first edge out of reset
+    for (int cycle = 1; cycle <= 2; cycle++)
+      foreach (phase[k]) begin
+        address = read_only_words[2 * cycle + k + 8];
+        wait_applied();
+        @(posedge fabric_clk);
+        bus(1, HTRANS_NONSEQ, 1, address, 32'h0, RESPONSE_OKAY);
+        if (cycle == 1)
+          fork
+            #(phase[k]) fabric_rst_n = 0;
+          join_none
+        bus(1, HTRANS_NONSEQ, 1, REG_STATUS, 32'hffff_ffff, RESPONSE_FIRST);
+        if (cycle == 2)
+          fork
+            #(phase[k]) fabric_rst_n = 0;
+          join_none
+        bus(1, HTRANS_NONSEQ, 1, REG_STATUS, 32'hffff_ffff,
+            cycle == 1 ? RESPONSE_OKAY : RESPONSE_SECOND);
+        hold_fabric_reset();
+        repeat (2)
+          bus(0, HTRANS_IDLE, 0, 12'h000, 32'h0, RESPONSE_OKAY);
+        bus(1, HTRANS_NONSEQ, 1, address, 32'h0,         RESPONSE_OKAY);
+        bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'hffff_ffff, RESPONSE_FIRST);
+        bus(1, HTRANS_NONSEQ, 0, REG_ID,  32'hffff_ffff, RESPONSE_SECOND);
+        bus(0, HTRANS_IDLE,   0, 12'h000, 32'h0,         RESPONSE_OKAY);
+        check_bus_data(ID_VALUE, "ID after a read-only write at the first edge out of a fabric reset");
+      end
+    wait_applied();
+    check_unchanged("fabric resets in read-only write responses");
+    check_listed();
   endtask
 
   // ================================================================
