deliberate test bug: a REVISION write clears DESKEW_HIGH_WATER

--- a/build/metal/src/rtl/register_block.sv
+++ b/build/metal/src/rtl/register_block.sv
@@ -483,7 +483,7 @@
   // HIGH-WATER MARKS
   logic clear_high_water;
 
-  assign clear_high_water = write_basic && request_address_q[2:0] == ADDRESS_HIGH_WATER;
+  assign clear_high_water = write_basic && (request_address_q[2:0] == ADDRESS_HIGH_WATER || (revision_found && !lookup_found_q));
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear_high_water) begin
