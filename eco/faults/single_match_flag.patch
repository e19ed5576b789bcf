deliberate test bug: a single match sets the duplicate flag

--- a/build/eco/src/rtl/envelope_parser.sv
+++ b/build/eco/src/rtl/envelope_parser.sv
@@ -429,7 +429,7 @@
       for (int node = 0; node < (LEAVES >> level); node++) begin
         tree_any[level][node] = tree_any[level-1][2*node] || tree_any[level-1][2*node+1];
         tree_multiple[level][node] = tree_multiple[level-1][2*node] || tree_multiple[level-1][2*node+1]
-                                     || (tree_any[level-1][2*node] && tree_any[level-1][2*node+1]);
+                                     || (tree_any[level-1][2*node] || tree_any[level-1][2*node+1]);
         if (tree_any[level-1][2*node]) begin
           tree_index[level][node] = tree_index[level-1][2*node];
         end else begin
