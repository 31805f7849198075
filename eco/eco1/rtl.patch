# ------------------------------------------------------------------
# rtl.patch : release 1.1 ERROR response, register block
# ------------------------------------------------------------------

--- a/rtl/top/mfsr_regblock.sv
+++ b/rtl/top/mfsr_regblock.sv
@@ -66,8 +66,6 @@
   logic [9:0] word_address;
 
   assign address_valid = fabric_reset_n & ahb_hsel & ahb_htrans[1] & ahb_hready;
-  assign ahb_hreadyout = 1'b1;
-  assign ahb_hresp     = 1'b0;
 
   always_ff @(posedge fabric_clk) begin
     if (!fabric_reset_n) begin
@@ -84,6 +82,36 @@
   end
 
   // ---------------------------------------------------------------
+  // ERROR response to unmapped addresses
+  // ---------------------------------------------------------------
+  logic [9:0] request_word;
+  logic       request_mapped;
+  logic       error_start;
+  logic       response_first;
+  logic       response_okay;
+
+  assign request_word   = ahb_haddr[11:2];
+  assign request_mapped = (request_word <= WORD_ERROR)
+                        | ((request_word >= WORD_COUNT_FIRST) & (request_word < WORD_COUNT_FIRST + 10'd12));
+  assign error_start    = address_valid & ~request_mapped;
+
+  // Both outputs are inverted flip-flop outputs, so that each port is
+  // driven straight from the flop's QN and the port budgets hold. The
+  // data phase of an unmapped write or read changes nothing, as before.
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_reset_n) begin
+      response_first <= 1'b0;
+      response_okay  <= 1'b1;
+    end else begin
+      response_first <= error_start;
+      response_okay  <= ~(error_start | response_first);
+    end
+  end
+
+  assign ahb_hreadyout = ~response_first;
+  assign ahb_hresp     = ~response_okay;
+
+  // ---------------------------------------------------------------
   // AHB data phase writes
   // ---------------------------------------------------------------
   logic       write_lane_enable;
