Release 1.2: DISPATCH_ENABLE is 0 after a core reset and is cleared by a BIST pass that was handed over.
Generated file: a unified diff of rtl/ from release 1.1 to release 1.2, written by
`make metal-patch METAL_PATCH_SOURCE=DIR` from an edited copy of the sources. make metal-sources
applies it with patch -p1 after the release 1.1 patches, to a copy in build/metal/src.

diff -ruN a/rtl/rxe_bist_sequencer.sv b/rtl/rxe_bist_sequencer.sv
--- a/rtl/rxe_bist_sequencer.sv
+++ b/rtl/rxe_bist_sequencer.sv
@@ -14,6 +14,7 @@
   input  logic [CLUSTERS-1:0] cluster_fail,
 
   output logic                bist_active,       // gates open, ingress closed to new segments
+  output logic                bist_pass,         // handed over, macros not yet released
   output logic                mbist_done,
   output logic                mbist_fail,
   output logic [CLUSTERS-1:0] fail_flags         // per cluster, kept until the next pass
@@ -67,6 +68,7 @@
 
   assign cluster_mbist_en = level_q;
   assign bist_active = request_q || pass_q;
+  assign bist_pass = pass_q;
 
   // RESULT
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/rxe_ring_head.sv b/rtl/rxe_ring_head.sv
--- a/rtl/rxe_ring_head.sv
+++ b/rtl/rxe_ring_head.sv
@@ -24,6 +24,7 @@
   input  logic [TAG_BITS:0]   entries_used,
   input  logic                mbist_done,
   input  logic                mbist_fail,
+  input  logic                bist_pass,           // pass handed to the clusters and not yet released
   input  logic [CLUSTERS-1:0] fail_flags,
   input  logic [1:0]          segment_first,       // first beat accepted on s0_axis, s1_axis
   input  logic                verdict_sent         // m_axis handshake
@@ -154,15 +155,21 @@
   );
 
   // CORE REGISTERS
+  // A BIST pass leaves BIST data in the tables, so dispatch stays off from the hand-over
+  // until firmware has loaded them again. The pass wins over a write in the same cycle.
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      dispatch_enable_q <= '1;
+      dispatch_enable_q <= '0;
       gate_force_q <= '0;
-    end else if (command_valid && command_write && command_space == 3'(SPACE_REGISTERS)) begin
-      if (command_address == ADDRESS_DISPATCH_ENABLE) begin
+    end else begin
+      if (bist_pass) begin
+        dispatch_enable_q <= '0;
+      end else if (command_valid && command_write && command_space == 3'(SPACE_REGISTERS)
+                   && command_address == ADDRESS_DISPATCH_ENABLE) begin
         dispatch_enable_q <= command_data[CLUSTERS-1:0];
       end
-      if (command_address == ADDRESS_GATE_FORCE) begin
+      if (command_valid && command_write && command_space == 3'(SPACE_REGISTERS)
+          && command_address == ADDRESS_GATE_FORCE) begin
         gate_force_q <= command_data[CLUSTERS-1:0];
       end
     end
diff -ruN a/rtl/rxe_top.sv b/rtl/rxe_top.sv
--- a/rtl/rxe_top.sv
+++ b/rtl/rxe_top.sv
@@ -64,6 +64,7 @@
   logic [1:0][TAG_BITS-1:0]              head_tag;
   logic [1:0]                            head_take;
   logic                                  bist_active;
+  logic                                  bist_pass;
 
   // DISPATCH TO BOUNDARY
   logic [CLUSTERS-1:0]                   send_valid;
@@ -149,6 +150,7 @@
     .entries_used(entries_used),
     .mbist_done(mbist_done),
     .mbist_fail(mbist_fail),
+    .bist_pass(bist_pass),
     .fail_flags(fail_flags),
     .segment_first(accept_first),
     .verdict_sent(m_axis_tvalid && m_axis_tready)
@@ -309,6 +311,7 @@
     .cluster_done(cluster_done),
     .cluster_fail(cluster_fail),
     .bist_active(bist_active),
+    .bist_pass(bist_pass),
     .mbist_done(mbist_done),
     .mbist_fail(mbist_fail),
     .fail_flags(fail_flags)
