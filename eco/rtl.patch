diff --git a/rtl/envelope_parser.sv b/rtl/envelope_parser.sv
index 4fc068b..ddb1022 100644
--- a/rtl/envelope_parser.sv
+++ b/rtl/envelope_parser.sv
@@ -29,7 +29,8 @@ module envelope_parser
   output logic [15:0]         last_sequence,
   output logic                header_error,
   output logic                epam_error,
-  output logic                uncorr_quantum
+  output logic                uncorr_quantum,
+  output logic                duplicate_match
 );
 
   // The parser restarts whenever its elastic buffer stops. The stop is registered here
@@ -197,7 +198,6 @@ module envelope_parser
   logic                    apply_view;
   logic [CONTEXTS-1:0]     enabled_hit;
   logic                    hit_any;
-  logic [CONTEXT_BITS-1:0] hit_index;
 
   assign header_crc_ok = class_header_crc_q == class_quantum_q.data[63:56];
 
@@ -263,16 +263,6 @@ module envelope_parser
   assign enabled_hit = lookup_hit & context_view_q;
   assign hit_any = |enabled_hit;
 
-  // Two enabled contexts with one tag are a configuration error and give the OR of their indexes.
-  always_comb begin
-    hit_index = '0;
-    for (int i = 0; i < CONTEXTS; i++) begin
-      if (enabled_hit[i]) begin
-        hit_index = hit_index | CONTEXT_BITS'(i);
-      end
-    end
-  end
-
   // Staged enables switch at the agreed EPAM, or at once while that EPAM cannot come
   assign apply_view = !config_pending || !locked_q || !joined || (epam_accept && class_config_match_q);
 
@@ -361,7 +351,7 @@ module envelope_parser
   logic                    check_epoch_q;
   quantum_t                check_quantum_q;
   logic                    check_hit_any_q;
-  logic [CONTEXT_BITS-1:0] check_hit_index_q;
+  logic [CONTEXTS-1:0]     check_enabled_hit_q;  // the match lines, encoded in the entry stage
   logic                    header_error_q;
   logic                    epam_error_q;
   logic                    uncorr_quantum_q;
@@ -392,13 +382,13 @@ module envelope_parser
       check_epoch_q <= 1'b0;
       check_quantum_q <= '0;
       check_hit_any_q <= 1'b0;
-      check_hit_index_q <= '0;
+      check_enabled_hit_q <= '0;
     end else begin
       check_position_q <= epam_accept ? 16'd0 : position_q;
       check_epoch_q <= epam_accept ? class_quantum_q.data[8] : epoch_q;
       check_quantum_q <= class_quantum_q;
       check_hit_any_q <= hit_any;
-      check_hit_index_q <= hit_index;
+      check_enabled_hit_q <= enabled_hit;
     end
   end
 
@@ -410,6 +400,47 @@ module envelope_parser
   logic                    envelope_ours_q;
   logic [CONTEXT_BITS-1:0] envelope_context_q;
   logic                    loss_open_q;    // a loss-open marker went out and nothing has closed it
+  logic                    duplicate_q;
+
+  // Two enabled contexts with one tag are a configuration error: the lowest index takes
+  // the envelope, and the match is reported to the register block. Both are found by a
+  // tree of pairs, six levels deep, because a loop over the contexts maps to a chain of
+  // 63 gates that does not fit the cycle once placed.
+  localparam int LEAVES = 2 ** CONTEXT_BITS;
+
+  logic [LEAVES-1:0]       tree_any [CONTEXT_BITS+1];
+  logic [LEAVES-1:0]       tree_multiple [CONTEXT_BITS+1];
+  logic [CONTEXT_BITS-1:0] tree_index [CONTEXT_BITS+1][LEAVES];
+  logic [CONTEXT_BITS-1:0] lowest_hit;
+  logic                    hit_multiple;
+
+  always_comb begin
+    tree_any[0] = LEAVES'(check_enabled_hit_q);
+    tree_multiple[0] = '0;
+    for (int node = 0; node < LEAVES; node++) begin
+      tree_index[0][node] = '0;
+    end
+    for (int level = 1; level <= CONTEXT_BITS; level++) begin
+      tree_any[level] = '0;
+      tree_multiple[level] = '0;
+      for (int node = 0; node < LEAVES; node++) begin
+        tree_index[level][node] = '0;
+      end
+      for (int node = 0; node < (LEAVES >> level); node++) begin
+        tree_any[level][node] = tree_any[level-1][2*node] || tree_any[level-1][2*node+1];
+        tree_multiple[level][node] = tree_multiple[level-1][2*node] || tree_multiple[level-1][2*node+1]
+                                     || (tree_any[level-1][2*node] && tree_any[level-1][2*node+1]);
+        if (tree_any[level-1][2*node]) begin
+          tree_index[level][node] = tree_index[level-1][2*node];
+        end else begin
+          tree_index[level][node] = tree_index[level-1][2*node+1] | CONTEXT_BITS'(1 << (level - 1));
+        end
+      end
+    end
+  end
+
+  assign lowest_hit = tree_index[CONTEXT_BITS][0];
+  assign hit_multiple = tree_multiple[CONTEXT_BITS][0];
 
   logic                    write_epam;
   logic                    write_loss_open;
@@ -452,10 +483,12 @@ module envelope_parser
       envelope_ours_q <= 1'b0;
       envelope_context_q <= '0;
       loss_open_q <= 1'b0;
+      duplicate_q <= 1'b0;
     end else begin
+      duplicate_q <= check_header_good_q && hit_multiple;
       if (check_header_good_q) begin
         envelope_ours_q <= check_hit_any_q;
-        envelope_context_q <= check_hit_index_q;
+        envelope_context_q <= lowest_hit;
       end
       if (!channel_view_q || write_epam || write_loss_close) begin
         loss_open_q <= 1'b0;
@@ -465,6 +498,8 @@ module envelope_parser
     end
   end
 
+  assign duplicate_match = duplicate_q;
+
   // Outputs
   logic                    entry_valid_q;
   logic [63:0]             entry_data_q;
diff --git a/rtl/grayling_mcrs.sv b/rtl/grayling_mcrs.sv
index 5fbc5f0..f9ba497 100644
--- a/rtl/grayling_mcrs.sv
+++ b/rtl/grayling_mcrs.sv
@@ -154,6 +154,7 @@ module grayling_mcrs
   logic [1:0] header_error;
   logic [1:0] epam_error;
   logic [1:0] uncorr_quantum;
+  logic [1:0] duplicate_match;
   logic [15:0] lookup_llid [2];
   logic [CONTEXTS-1:0] lookup_hit [2];
   logic [1:0] entry_valid;
@@ -191,7 +192,8 @@ module grayling_mcrs
     .last_sequence          (parser_sequence[0]),
     .header_error           (header_error[0]),
     .epam_error             (epam_error[0]),
-    .uncorr_quantum         (uncorr_quantum[0])
+    .uncorr_quantum         (uncorr_quantum[0]),
+    .duplicate_match        (duplicate_match[0])
   );
 
   envelope_parser #(
@@ -222,7 +224,8 @@ module grayling_mcrs
     .last_sequence          (parser_sequence[1]),
     .header_error           (header_error[1]),
     .epam_error             (epam_error[1]),
-    .uncorr_quantum         (uncorr_quantum[1])
+    .uncorr_quantum         (uncorr_quantum[1]),
+    .duplicate_match        (duplicate_match[1])
   );
 
   // DESKEW BUFFERS
@@ -575,6 +578,7 @@ module grayling_mcrs
     .header_error            (header_error),
     .epam_error              (epam_error),
     .uncorr_quantum          (uncorr_quantum),
+    .duplicate_match         (duplicate_match),
     .drop_loss               (drop_loss),
     .drop_block              (drop_block),
     .drop_queue              (drop_queue),
diff --git a/rtl/register_block.sv b/rtl/register_block.sv
index 3cfbfb7..20999fd 100644
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -56,6 +56,7 @@ module register_block
   input  logic [1:0]              header_error,
   input  logic [1:0]              epam_error,
   input  logic [1:0]              uncorr_quantum,
+  input  logic [1:0]              duplicate_match,
   input  logic                    drop_loss,
   input  logic                    drop_block,
   input  logic                    drop_queue,
@@ -74,6 +75,7 @@ module register_block
   localparam logic [2:0] ADDRESS_STATUS     = 3'd5;
   localparam logic [2:0] ADDRESS_FREE       = 3'd6;
   localparam logic [2:0] ADDRESS_HIGH_WATER = 3'd7;
+  localparam logic [15:0] ADDRESS_DUPLICATE = 16'h0008;
 
   // Response status
   localparam logic [1:0] STATUS_OK      = 2'd0;
@@ -127,6 +129,7 @@ module register_block
   // ADDRESS DECODE AND FIRST READ STAGE
   logic [CONTEXT_BITS-1:0] context_index;
   logic                    select_basic;
+  logic                    select_duplicate;
   logic                    select_counter;
   logic                    select_tag;
   logic                    select_control;
@@ -147,9 +150,11 @@ module register_block
   logic [14:0]             epam_period_q;
   logic [CONTEXTS-1:0]     drained;
   logic [CONTEXTS-1:0]     tag_allowed;
+  logic [1:0]              duplicate_q;
 
   assign context_index = request_address_q[CONTEXT_BITS-1:0];
   assign select_basic = request_address_q[15:3] == 13'd0;
+  assign select_duplicate = request_address_q == ADDRESS_DUPLICATE;
   assign select_counter = request_address_q[15:4] == 12'h001 && request_address_q[3:0] < 4'(COUNTERS);
   assign select_tag = request_address_q[15:6] == 10'h004 && 32'(context_index) < CONTEXTS;
   assign select_control = request_address_q[15:6] == 10'h005 && 32'(context_index) < CONTEXTS;
@@ -214,8 +219,8 @@ module register_block
       end else begin
         lookup_group_q <= GROUP_BASIC;
       end
-      lookup_found_q <= select_basic || select_counter || select_tag || select_control;
-      lookup_basic_q <= basic_value;
+      lookup_found_q <= select_basic || select_duplicate || select_counter || select_tag || select_control;
+      lookup_basic_q <= select_duplicate ? {30'd0, duplicate_q} : basic_value;
       lookup_counter_q <= counter_value;
       lookup_tag_q <= tag_read_data;
       lookup_control_q <= {drained_vector[context_index], applied_vector[context_index], request_vector[context_index]};
@@ -470,6 +475,26 @@ module register_block
     end
   end
 
+  // DUPLICATE LLID FLAGS
+  // A duplicate match wins over a write-one clear of the same flag in the same cycle.
+  logic clear_duplicate;
+
+  assign clear_duplicate = write_basic && request_address_q == ADDRESS_DUPLICATE;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      duplicate_q <= '0;
+    end else begin
+      for (int k = 0; k < 2; k++) begin
+        if (duplicate_match[k]) begin
+          duplicate_q[k] <= 1'b1;
+        end else if (clear_duplicate && request_data_q[k]) begin
+          duplicate_q[k] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // COUNTERS
   logic [COUNTERS-1:0] increment;
   logic                write_counter;
