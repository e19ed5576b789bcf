deliberate test bug: any write to DUPLICATE_LLID clears both flags

--- a/build/eco/src/rtl/register_block.sv
+++ b/build/eco/src/rtl/register_block.sv
@@ -488,7 +488,7 @@
       for (int k = 0; k < 2; k++) begin
         if (duplicate_match[k]) begin
           duplicate_q[k] <= 1'b1;
-        end else if (clear_duplicate && request_data_q[k]) begin
+        end else if (clear_duplicate) begin
           duplicate_q[k] <= 1'b0;
         end
       end
