diff -ruN a/design_fast.json b/design_fast.json
--- a/design_fast.json	2026-12-25 08:57:09.379631470 +0000
+++ b/design_fast.json	2026-12-25 08:57:16.476905244 +0000
@@ -26,6 +26,7 @@
     "rtl/descriptor_queue.sv",
     "rtl/skid_fifo.sv",
     "rtl/output_engine.sv",
+    "rtl/revision_register.sv",
     "rtl/register_block.sv",
     "rtl/grayling_mcrs.sv"
   ],
diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv	2026-12-25 08:57:09.380523083 +0000
+++ b/rtl/register_block.sv	2026-12-25 08:57:16.477341463 +0000
@@ -76,6 +76,8 @@
   localparam logic [2:0] ADDRESS_FREE       = 3'd6;
   localparam logic [2:0] ADDRESS_HIGH_WATER = 3'd7;
   localparam logic [15:0] ADDRESS_DUPLICATE = 16'h0008;
+  localparam logic [15:0] ADDRESS_REVISION  = 16'h000E;
+  localparam logic [31:0] REVISION_VALUE    = 32'h00000201;
 
   // Response status
   localparam logic [1:0] STATUS_OK      = 2'd0;
@@ -228,6 +230,28 @@
     end
   end
 
+  // REVISION
+  // 0x00E shares bits 2:0 with FREE_BLOCKS, so its lookup finds nothing, stays in the
+  // basic group and loads the free count, whose bits 31:9 are zero. The hit, registered
+  // at the end of the lookup stage, marks it found and replaces the low value bits.
+  logic        revision_found;
+  logic [9:0]  revision_basic;
+  logic [31:0] basic_read;
+
+  revision_register #(
+    .ADDRESS(ADDRESS_REVISION),
+    .VALUE  (REVISION_VALUE[9:0])
+  ) u_revision (
+    .clk            (clk),
+    .request_address(request_address_q),
+    .lookup_found   (lookup_found_q),
+    .lookup_basic   (lookup_basic_q[9:0]),
+    .found          (revision_found),
+    .basic          (revision_basic)
+  );
+
+  assign basic_read = {lookup_basic_q[31:10], revision_basic};
+
   // SECOND READ STAGE AND WRITE DECISION
   logic [31:0] read_value;
   logic        config_write;
@@ -239,7 +263,7 @@
       GROUP_COUNTER: read_value = lookup_counter_q;
       GROUP_TAG:     read_value = {16'd0, lookup_tag_q};
       GROUP_CONTROL: read_value = {29'd0, lookup_control_q};
-      default:       read_value = lookup_basic_q;
+      default:       read_value = basic_read;
     endcase
   end
 
@@ -247,7 +271,7 @@
                         || (lookup_group_q == GROUP_BASIC && request_address_q[2:0] == ADDRESS_CONTROL);
 
   always_comb begin
-    if (!lookup_found_q) begin
+    if (!revision_found) begin
       status = STATUS_MISSING;
     end else if (request_write_q && config_write && pending_q) begin
       status = STATUS_BUSY;
diff -ruN a/rtl/revision_register.sv b/rtl/revision_register.sv
--- a/rtl/revision_register.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/revision_register.sv	2026-12-25 08:57:16.268271973 +0000
@@ -0,0 +1,26 @@
+// REVISION register: the decode of the held request address and the value's one-bits.
+module revision_register #(
+  parameter logic [15:0] ADDRESS = 16'h000E,
+  parameter logic [9:0]  VALUE   = 10'h201
+) (
+  input  logic       clk,
+  input  logic [15:0] request_address,
+  input  logic       lookup_found,
+  input  logic [9:0] lookup_basic,
+  output logic       found,
+  output logic [9:0] basic
+);
+
+  // The hit loads every cycle and has no reset. The address is held from the header
+  // edge to the end of the request, so in the commit stage the hit belongs to the
+  // request being answered.
+  logic hit_q;
+
+  always_ff @(posedge clk) begin
+    hit_q <= request_address == ADDRESS;
+  end
+
+  assign found = lookup_found || hit_q;
+  assign basic = hit_q ? VALUE : lookup_basic;
+
+endmodule
