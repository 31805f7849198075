deliberate test bug: the read-only decode ends at DONE_COUNT_5 (0x048), so a write to STALL_COUNT_5 (0x04C) is answered OKAY.

--- a/build/eco2/src/rtl/top/mfsr_regblock.sv
+++ b/build/eco2/src/rtl/top/mfsr_regblock.sv
@@ -96,7 +96,7 @@
                            | ((request_word >= WORD_COUNT_FIRST) & (request_word < WORD_COUNT_FIRST + 10'd12));
   assign request_read_only = (request_word == WORD_ID)
                            | (request_word == WORD_STATUS)
-                           | (request_word >= WORD_COUNT_FIRST);
+                           | ((request_word >= WORD_COUNT_FIRST) & (request_word < WORD_COUNT_FIRST + 10'd11));
   assign error_start       = address_valid & (~request_mapped | (ahb_hwrite & request_read_only));
 
   // Both outputs are inverted flip-flop outputs, so that each port is
