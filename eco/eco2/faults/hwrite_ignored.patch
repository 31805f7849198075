deliberate test bug: the read-only term takes hwrite from the transfer in its data phase instead of ahb_hwrite, so a lone read-only write is answered OKAY and a read of a read-only word directly after a write is answered ERROR.

--- a/build/eco2/src/rtl/top/mfsr_regblock.sv
+++ b/build/eco2/src/rtl/top/mfsr_regblock.sv
@@ -97,7 +97,7 @@
   assign request_read_only = (request_word == WORD_ID)
                            | (request_word == WORD_STATUS)
                            | (request_word >= WORD_COUNT_FIRST);
-  assign error_start       = address_valid & (~request_mapped | (ahb_hwrite & request_read_only));
+  assign error_start       = address_valid & (~request_mapped | (write_pending & request_read_only));
 
   // Both outputs are inverted flip-flop outputs, so that each port is
   // driven straight from the flop's QN and the port budgets hold. The
