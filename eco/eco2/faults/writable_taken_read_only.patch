deliberate test bug: IRQ_ENABLE is decoded as read-only, so a write to it is answered ERROR although it is still stored.

--- a/build/eco2/src/rtl/top/mfsr_regblock.sv
+++ b/build/eco2/src/rtl/top/mfsr_regblock.sv
@@ -96,6 +96,7 @@
                            | ((request_word >= WORD_COUNT_FIRST) & (request_word < WORD_COUNT_FIRST + 10'd12));
   assign request_read_only = (request_word == WORD_ID)
                            | (request_word == WORD_STATUS)
+                           | (request_word == WORD_IRQ_ENABLE)
                            | (request_word >= WORD_COUNT_FIRST);
   assign error_start       = address_valid & (~request_mapped | (ahb_hwrite & request_read_only));
 
