deliberate test bug: the duplicate flag is set without a good header

--- a/build/eco/src/rtl/envelope_parser.sv
+++ b/build/eco/src/rtl/envelope_parser.sv
@@ -485,7 +485,7 @@
       loss_open_q <= 1'b0;
       duplicate_q <= 1'b0;
     end else begin
-      duplicate_q <= check_header_good_q && hit_multiple;
+      duplicate_q <= hit_multiple;
       if (check_header_good_q) begin
         envelope_ours_q <= check_hit_any_q;
         envelope_context_q <= lowest_hit;
