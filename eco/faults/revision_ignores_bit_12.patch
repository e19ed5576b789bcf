deliberate test bug: the REVISION hit ignores address bit 12

--- a/build/metal/src/rtl/revision_register.sv
+++ b/build/metal/src/rtl/revision_register.sv
@@ -17,7 +17,7 @@
   logic hit_q;
 
   always_ff @(posedge clk) begin
-    hit_q <= request_address == ADDRESS;
+    hit_q <= {request_address[15:13], request_address[11:0]} == {ADDRESS[15:13], ADDRESS[11:0]};
   end
 
   assign found = lookup_found || hit_q;
