Release 1.1: segment and verdict counts in the top registers (SEGMENT_COUNT at 4, VERDICT_COUNT at 5).
Generated file: a unified diff of rtl/ from release 1.0 to release 1.1, written by
`make eco-patch ECO_PATCH_SOURCE=DIR` from an edited copy of the sources. make eco-sources applies it
with patch -p1 to a copy of the sources in build/eco/src.

diff -ruN a/rtl/rxe_ring_head.sv b/rtl/rxe_ring_head.sv
--- a/rtl/rxe_ring_head.sv
+++ b/rtl/rxe_ring_head.sv
@@ -24,12 +24,16 @@
   input  logic [TAG_BITS:0]   entries_used,
   input  logic                mbist_done,
   input  logic                mbist_fail,
-  input  logic [CLUSTERS-1:0] fail_flags
+  input  logic [CLUSTERS-1:0] fail_flags,
+  input  logic [1:0]          segment_first,       // first beat accepted on s0_axis, s1_axis
+  input  logic                verdict_sent         // m_axis handshake
 );
 
   localparam logic [8:0] ADDRESS_DISPATCH_ENABLE = 9'd1;
   localparam logic [8:0] ADDRESS_GATE_FORCE = 9'd2;
   localparam logic [8:0] ADDRESS_ACTIVE = 9'd3;
+  localparam logic [8:0] ADDRESS_SEGMENT_COUNT = 9'd4;
+  localparam logic [8:0] ADDRESS_VERDICT_COUNT = 9'd5;
 
   logic                fill_enable;
   logic [15:0]         fill_data;
@@ -40,11 +44,22 @@
   logic [2:0]          command_space;
   logic [8:0]          command_address;
   // verilator lint_off UNUSEDSIGNAL
-  logic [63:0]         command_data;     // registers take the low bits
+  logic [63:0]         command_data;     // registers take the frame, bits 15:0
   // verilator lint_on UNUSEDSIGNAL
   logic [63:0]         command_read_data;
   logic [CLUSTERS-1:0] dispatch_enable_q;
   logic [CLUSTERS-1:0] gate_force_q;
+  logic                register_write;
+  logic                segment_write;
+  logic                verdict_write;
+  logic                segment_clk;
+  logic                verdict_clk;
+  logic [31:0]         segment_count_q;
+  logic [31:0]         verdict_count_q;
+  logic [1:0]          segment_pending_q;   // first beats of the cycle before
+  logic                verdict_pending_q;
+  logic [31:0]         segment_count;
+  logic [31:0]         verdict_count;
 
   // RING CLOCK
   rxe_clock_mux u_ring_clock_mux (
@@ -153,6 +168,64 @@
     end
   end
 
+  // SEGMENT AND VERDICT COUNTS
+  // The handshakes of a cycle are held in a pending register and added to the count in
+  // the next cycle, so that the late port inputs reach no adder. A read returns the count
+  // plus the pending handshakes, which is the count of the cycle before. A write loads its
+  // one frame, zero extended, and drops the handshakes of its own cycle.
+  assign register_write = command_valid && command_write && command_space == 3'(SPACE_REGISTERS);
+  assign segment_write = register_write && command_address == ADDRESS_SEGMENT_COUNT;
+  assign verdict_write = register_write && command_address == ADDRESS_VERDICT_COUNT;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      segment_pending_q <= '0;
+      verdict_pending_q <= 1'b0;
+    end else begin
+      segment_pending_q <= segment_write ? 2'd0 : 2'(segment_first[0]) + 2'(segment_first[1]);
+      verdict_pending_q <= verdict_sent && !verdict_write;
+    end
+  end
+
+  // Each count loads on a clock gate of its own, open only when it is written or has
+  // handshakes pending, so that an idle block clocks neither.
+  rxe_clock_gate u_segment_gate (
+    .clk(clk),
+    .enable(segment_write || segment_pending_q != 2'd0),
+    .test_enable(test_mode),
+    .gated_clk(segment_clk)
+  );
+
+  rxe_clock_gate u_verdict_gate (
+    .clk(clk),
+    .enable(verdict_write || verdict_pending_q),
+    .test_enable(test_mode),
+    .gated_clk(verdict_clk)
+  );
+
+  always_ff @(posedge segment_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      segment_count_q <= '0;
+    end else if (segment_write) begin
+      segment_count_q <= 32'(command_data[15:0]);
+    end else begin
+      segment_count_q <= segment_count_q + 32'(segment_pending_q);
+    end
+  end
+
+  always_ff @(posedge verdict_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      verdict_count_q <= '0;
+    end else if (verdict_write) begin
+      verdict_count_q <= 32'(command_data[15:0]);
+    end else begin
+      verdict_count_q <= verdict_count_q + 32'(verdict_pending_q);
+    end
+  end
+
+  assign segment_count = segment_count_q + 32'(segment_pending_q);
+  assign verdict_count = verdict_count_q + 32'(verdict_pending_q);
+
   always_comb begin
     command_read_data = '0;
     if (command_space == 3'(SPACE_REGISTERS)) begin
@@ -160,6 +233,8 @@
         ADDRESS_DISPATCH_ENABLE: command_read_data[CLUSTERS-1:0] = dispatch_enable_q;
         ADDRESS_GATE_FORCE: command_read_data[CLUSTERS-1:0] = gate_force_q;
         ADDRESS_ACTIVE: command_read_data[CLUSTERS+TAG_BITS:0] = {entries_used, gate_enable};
+        ADDRESS_SEGMENT_COUNT: command_read_data[31:0] = segment_count;
+        ADDRESS_VERDICT_COUNT: command_read_data[31:0] = verdict_count;
         default: command_read_data = '0;
       endcase
     end
diff -ruN a/rtl/rxe_top.sv b/rtl/rxe_top.sv
--- a/rtl/rxe_top.sv
+++ b/rtl/rxe_top.sv
@@ -149,7 +149,9 @@
     .entries_used(entries_used),
     .mbist_done(mbist_done),
     .mbist_fail(mbist_fail),
-    .fail_flags(fail_flags)
+    .fail_flags(fail_flags),
+    .segment_first(accept_first),
+    .verdict_sent(m_axis_tvalid && m_axis_tready)
   );
 
   // INGRESS
