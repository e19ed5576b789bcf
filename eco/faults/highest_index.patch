deliberate test bug: the highest matching index takes the envelope

--- a/build/eco/src/rtl/envelope_parser.sv
+++ b/build/eco/src/rtl/envelope_parser.sv
@@ -430,7 +430,7 @@
         tree_any[level][node] = tree_any[level-1][2*node] || tree_any[level-1][2*node+1];
         tree_multiple[level][node] = tree_multiple[level-1][2*node] || tree_multiple[level-1][2*node+1]
                                      || (tree_any[level-1][2*node] && tree_any[level-1][2*node+1]);
-        if (tree_any[level-1][2*node]) begin
+        if (!tree_any[level-1][2*node+1]) begin
           tree_index[level][node] = tree_index[level-1][2*node];
         end else begin
           tree_index[level][node] = tree_index[level-1][2*node+1] | CONTEXT_BITS'(1 << (level - 1));
