deliberate test bug: a REVISION read ORs the free block count into the value

--- a/build/metal/src/rtl/revision_register.sv
+++ b/build/metal/src/rtl/revision_register.sv
@@ -21,6 +21,6 @@
   end
 
   assign found = lookup_found || hit_q;
-  assign basic = hit_q ? VALUE : lookup_basic;
+  assign basic = hit_q ? VALUE | lookup_basic : lookup_basic;
 
 endmodule
