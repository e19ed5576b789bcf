deliberate test bug: DUPLICATE_LLID answers status 2

--- a/build/eco/src/rtl/register_block.sv
+++ b/build/eco/src/rtl/register_block.sv
@@ -219,7 +219,7 @@
       end else begin
         lookup_group_q <= GROUP_BASIC;
       end
-      lookup_found_q <= select_basic || select_duplicate || select_counter || select_tag || select_control;
+      lookup_found_q <= select_basic || select_counter || select_tag || select_control;
       lookup_basic_q <= select_duplicate ? {30'd0, duplicate_q} : basic_value;
       lookup_counter_q <= counter_value;
       lookup_tag_q <= tag_read_data;
