deliberate test bug: REVISION reads 0x00000200, with metal revision bit 0 low

--- a/build/metal/src/rtl/register_block.sv
+++ b/build/metal/src/rtl/register_block.sv
@@ -77,7 +77,7 @@
   localparam logic [2:0] ADDRESS_HIGH_WATER = 3'd7;
   localparam logic [15:0] ADDRESS_DUPLICATE = 16'h0008;
   localparam logic [15:0] ADDRESS_REVISION  = 16'h000E;
-  localparam logic [31:0] REVISION_VALUE    = 32'h00000201;
+  localparam logic [31:0] REVISION_VALUE    = 32'h00000200;
 
   // Response status
   localparam logic [1:0] STATUS_OK      = 2'd0;
