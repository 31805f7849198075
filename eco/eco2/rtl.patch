--- a/rtl/top/mfsr_regblock.sv
+++ b/rtl/top/mfsr_regblock.sv
@@ -82,22 +82,27 @@
   end
 
   // ---------------------------------------------------------------
-  // ERROR response to unmapped addresses
+  // ERROR response to unmapped addresses and read-only writes
   // ---------------------------------------------------------------
   logic [9:0] request_word;
   logic       request_mapped;
+  logic       request_read_only;
   logic       error_start;
   logic       response_first;
   logic       response_okay;
 
-  assign request_word   = ahb_haddr[11:2];
-  assign request_mapped = (request_word <= WORD_ERROR)
-                        | ((request_word >= WORD_COUNT_FIRST) & (request_word < WORD_COUNT_FIRST + 10'd12));
-  assign error_start    = address_valid & ~request_mapped;
+  assign request_word      = ahb_haddr[11:2];
+  assign request_mapped    = (request_word <= WORD_ERROR)
+                           | ((request_word >= WORD_COUNT_FIRST) & (request_word < WORD_COUNT_FIRST + 10'd12));
+  assign request_read_only = (request_word == WORD_ID)
+                           | (request_word == WORD_STATUS)
+                           | (request_word >= WORD_COUNT_FIRST);
+  assign error_start       = address_valid & (~request_mapped | (ahb_hwrite & request_read_only));
 
   // Both outputs are inverted flip-flop outputs, so that each port is
   // driven straight from the flop's QN and the port budgets hold. The
-  // data phase of an unmapped write or read changes nothing, as before.
+  // data phase of an unmapped access or a read-only write changes
+  // nothing, since the write decode below names only writable words.
   always_ff @(posedge fabric_clk) begin
     if (!fabric_reset_n) begin
       response_first <= 1'b0;
