Release 1.2: the model and the bench for the DISPATCH_ENABLE clear, with the dispatch tests.
Generated file: a unified diff of tb/ and model/ from release 1.1 to release 1.2, written by
`make metal-patch METAL_PATCH_SOURCE=DIR` from an edited copy of the sources. make metal-sources applies it
with patch -p1 after the release 1.1 patches, to a copy of the sources in build/metal/src.

diff -ruN a/tb/rxe_stimulus.sv b/tb/rxe_stimulus.sv
--- a/tb/rxe_stimulus.sv
+++ b/tb/rxe_stimulus.sv
@@ -83,9 +83,16 @@
     endfunction
 
     // Masks of one or two flags make the guard hold on about a third of the transitions.
+    // The draws after the value keep the order of the last field first.
     function bit [63:0] draw_entry();
       bit [7:0] mask;
       bit [7:0] value;
+      bit [7:0] set;
+      bit [7:0] clear;
+      bit [4:0] default_state;
+      bit [4:0] alternative_state;
+      bit [6:0] rule;
+      bit report;
       int kind;
       kind = random.range(0, 99);
       mask = '0;
@@ -95,16 +102,25 @@
       if (kind >= 75) begin
         mask[random.range(0, 7)] = 1;
       end
-      value = 8'(random.next()) & mask;
-      return make_entry(8'(random.next()) & 8'(random.next()), 8'(random.next()) & 8'(random.next()),
-                        5'(random.range(0, states - 1)), 5'(random.range(0, states - 1)), mask, value,
-                        7'(random.range(0, 127)), random.chance(20));
+      value = 8'(random.next());
+      value &= mask;
+      report = random.chance(20);
+      rule = 7'(random.range(0, 127));
+      alternative_state = 5'(random.range(0, states - 1));
+      default_state = 5'(random.range(0, states - 1));
+      clear = 8'(random.next());
+      clear &= 8'(random.next());
+      set = 8'(random.next());
+      set &= 8'(random.next());
+      return make_entry(set, clear, default_state, alternative_state, mask, value, rule, report);
     endfunction
 
     // An entry that the traffic never reaches, for writes during traffic.
     function void unused_location(output int space, output int address);
+      int class_index;
       space = SPACE_TABLE + random.range(0, GROUPS - 1);
-      address = random.range(states, 31) * 16 + random.range(0, 15);
+      class_index = random.range(0, 15);
+      address = random.range(states, 31) * 16 + class_index;
     endfunction
 
     function int unused_byte();
diff -ruN a/tb/rxe_tb.sv b/tb/rxe_tb.sv
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -273,7 +273,8 @@
     port_queue[port].push_back(segment);
   endtask
 
-  always @(posedge clk) begin
+  task automatic traffic_step();
+    int length;
     if (traffic_on && rst_n && !mbist_en) begin
       for (int port = 0; port < 2; port++) begin
         if (port_enable[port] && port_queue[port].size() == 0
@@ -283,16 +284,21 @@
           flow = take_flow();
           if (flow != null) begin
             if (short_percent > 0 && random.chance(short_percent)) begin
-              send_segment(port, flow, random.range(1, 4));
+              length = random.range(1, 4);
             end else if (long_percent > 0 && random.chance(long_percent)) begin
-              send_segment(port, flow, long_length);
+              length = long_length;
             end else begin
-              send_segment(port, flow, random.range(length_min, length_max));
+              length = random.range(length_min, length_max);
             end
+            send_segment(port, flow, length);
           end
         end
       end
     end
+  endtask
+
+  always @(posedge clk) begin
+    traffic_step();
   end
 
   // CORE MONITOR
@@ -404,8 +410,41 @@
   int two_first_cycles = 0;                     // cycles that took a first beat on both ports
   bit counts_written = 0;                       // a count was written since the last core reset
 
+  // Core edges are numbered as the model's cycles. E is the first edge that samples mbist_en high,
+  // H the hand-over, F the first edge that samples mbist_en low and R the last of the clear.
+  localparam int DRAIN_BOUND = 2 * (PAYLOAD_BYTES + 8) + 16;
+  localparam int DONE_SEEN = 5130;              // hand-over to the first edge that samples mbist_done high
+  longint first_accept_step [2] = '{-1, -1};
+  longint first_ready_step [2] = '{-1, -1};
+  longint rise_step = -1;
+  longint handover_step = -1;
+  longint done_step = -1;
+  longint fall_step = -1;
+  longint release_step = -1;
+  realtime core_edge_time = 0;
+  realtime core_edge_period = 0;
+
+  // The pass is handed over at E+1 when nothing was accepted for longer than the drain can take.
+  function automatic bit block_drained(int firsts);
+    if (open_entry[0] != null || open_entry[1] != null || firsts != 0) begin
+      return 0;
+    end
+    for (int position = 0; position < order.size(); position++) begin
+      if (!order.entries[position].complete) begin
+        return 0;
+      end
+    end
+    return cycle - last_tlast_cycle > DRAIN_BOUND + 64;
+  endfunction
+
+  bit core_flushed_model = 0;
+
   always @(posedge clk) begin
     int firsts;
+    longint step;
+    bit took_first [2];
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time = $realtime;
     if (!rst_n) begin
       core_edges = 0;
       if (core_checks) begin
@@ -420,9 +459,19 @@
       own_firsts = 0;
       own_handshakes = 0;
       counts_written = 0;
+      if (!core_flushed_model) begin
+        engine.core_reset();
+      end
+      core_flushed_model = 1;
+      rise_step = -1;
+      handover_step = -1;
+      done_step = -1;
+      fall_step = -1;
+      release_step = -1;
       engine.count_cycle(1, 0, 0);
     end else begin
       core_flushed = 0;
+      core_flushed_model = 0;
       core_edges++;
       if (core_checks) begin
         if (core_edges <= 3 && (s_tready[0] || s_tready[1] || m_tvalid)) begin
@@ -431,11 +480,40 @@
         end
         // After mbist_en falls the ports reopen only once every cluster has released its
         // macros: a first beat may be taken from edge F+5 after a pass that ended and from F+7
-        // after one that was stopped, F being the first edge that samples mbist_en low.
+        // after one that was stopped, F being the first edge that samples mbist_en low. A pass
+        // that was never handed over, since a segment was still open, holds them no longer.
+        step = engine.core_step + 1;
         if (!mbist_en && mbist_edges > 0) begin
           reopen_closed = bist_ended ? 5 : 7;
+          fall_step = step;
+          if (handover_step >= 0) begin
+            release_step = step + (bist_ended ? 4 : (step <= handover_step + 1 ? 8 : 6));
+            reopen_closed = int'(release_step - step) + 1;
+            engine.bist_release(release_step);
+          end else if (open_entry[0] == null && open_entry[1] == null) begin
+            engine.bist_unknown();
+          end else begin
+            reopen_closed = 0;
+          end
           reopen_edges = reopen_closed;
         end
+        if (mbist_en && mbist_edges == 0) begin
+          rise_step = step;
+          handover_step = -1;
+          done_step = -1;
+          fall_step = -1;
+          release_step = -1;
+        end
+        if (mbist_en && mbist_done && done_step < 0) begin
+          done_step = step;
+          if (handover_step < 0) begin
+            handover_step = step - DONE_SEEN;
+            engine.bist_handover(handover_step);
+          end else if (step != handover_step + DONE_SEEN) begin
+            fail($sformatf("mbist_done first seen at edge H+%0d, H = E+1 being the hand-over of a pass with nothing to drain, expected H+%0d",
+                           step - handover_step, DONE_SEEN));
+          end
+        end
         if (reopen_edges > 0) begin
           if (s_tready[0] || s_tready[1]) begin
             fail($sformatf("edge F+%0d after mbist_en fell with the pass %0s: s0_axis_tready %b s1_axis_tready %b",
@@ -465,11 +543,22 @@
         end
         firsts = 0;
         for (int port = 0; port < 2; port++) begin
+          took_first[port] = s_tvalid[port] && s_tready[port] && open_entry[port] == null;
+          if (s_tready[port] && first_ready_step[port] < 0) begin
+            first_ready_step[port] = step;
+          end
+          if (took_first[port] && first_accept_step[port] < 0) begin
+            first_accept_step[port] = step;
+          end
           if (s_tvalid[port] && s_tready[port]) begin
             firsts += open_entry[port] == null;
             take_beat(port);
           end
         end
+        if (mbist_en && mbist_edges == 1 && block_drained(firsts)) begin
+          handover_step = step + 1;
+          engine.bist_handover(handover_step);
+        end
         if (m_tvalid && order.size() > 0 && order.head().valid_cycle == 0) begin
           order.head().valid_cycle = cycle;
         end
@@ -480,6 +569,12 @@
         own_handshakes += m_tvalid && m_tready;
         two_first_cycles += firsts == 2;
         engine.count_cycle(0, firsts, m_tvalid && m_tready);
+        for (int port = 0; port < 2; port++) begin
+          if (took_first[port] && !engine.dispatch_may_open(step - 2)) begin
+            fail($sformatf("s%0d_axis took a first beat at core edge %0d, and DISPATCH_ENABLE was 0 at edge %0d", port, step,
+                           step - 2));
+          end
+        end
         egress_stalled = m_tvalid && !m_tready;
         stalled_data = m_tdata;
         stalled_user = m_tuser;
@@ -840,6 +935,12 @@
     ring_settle();
   endtask
 
+  // A core reset and a BIST pass leave every cluster disabled, so traffic follows this write.
+  task automatic enable_dispatch(bit [3:0] clusters = 4'hF);
+    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'(clusters));
+    ring_settle();
+  endtask
+
   // Reads entries the traffic reaches, in every cluster, with one broadcast read each.
   task automatic read_back_rules(int count);
     bit [63:0] value;
@@ -849,8 +950,10 @@
       int address;
       bit [15:0] frames[$];
       int identifier;
+      int class_index;
       space = SPACE_TABLE + random.range(0, GROUPS - 1);
-      address = random.range(0, rules.states - 1) * 16 + random.range(0, rules.classes - 1);
+      class_index = random.range(0, rules.classes - 1);
+      address = random.range(0, rules.states - 1) * 16 + class_index;
       if (sample % 4 == 3) begin
         space = SPACE_CLASS;
         address = rules.alphabet[random.range(0, rules.alphabet.size() - 1)];
@@ -1087,6 +1190,7 @@
     int target;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 40;
     length_min = 16;
     length_max = SEGMENT_BYTES;
@@ -1183,6 +1287,7 @@
 
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 24;
     segments_target = 700;
     traffic_on = 1;
@@ -1246,18 +1351,18 @@
     if (care != '1 || value != rules.table_entry[0][0]) begin
       fail($sformatf("read in the first ring cycle after core reset: %h, expected %h", value, rules.table_entry[0][0]));
     end
+    // registers and dropped flags
+    expect_register(NODE_TOP, REGISTER_DISPATCH_ENABLE, 16'h0, 16'hFFFF, "DISPATCH_ENABLE after core reset");
+    expect_register(NODE_TOP, REGISTER_GATE_FORCE, 16'h0, 16'hFFFF, "GATE_FORCE after core reset");
     for (int port = 0; port < 2; port++) begin
-      if (first_accept_edge[port] != 4) begin
-        fail($sformatf("port %0d: first beat held through core reset accepted at edge %0d after release, expected edge 4", port,
-                       first_accept_edge[port]));
+      if (first_accept_edge[port] >= 0) begin
+        fail($sformatf("port %0d: first beat held through core reset accepted at edge %0d after release, before any write to DISPATCH_ENABLE",
+                       port, first_accept_edge[port]));
       end
     end
+    enable_dispatch();
     keep_through_reset = 0;
     traffic_on = 1;
-
-    // registers and dropped flags
-    expect_register(NODE_TOP, REGISTER_DISPATCH_ENABLE, 16'hF, 16'hFFFF, "DISPATCH_ENABLE after core reset");
-    expect_register(NODE_TOP, REGISTER_GATE_FORCE, 16'h0, 16'hFFFF, "GATE_FORCE after core reset");
     expect_register(2, REGISTER_STATUS, 16'h1, 16'h1, "cluster 2 STATUS after an access in core reset");
     expect_register(NODE_TOP, REGISTER_STATUS, 16'h1, 16'h1, "top STATUS after an access in core reset");
 
@@ -1382,9 +1487,11 @@
     int bytes[$];
     bit performed;
     int kept;
+    int class_index;
 
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
 
     // broadcast accesses under full load
     // Each access takes the turn of whichever flow owns the cycle in every cluster, and that flow
@@ -1398,7 +1505,8 @@
       case (access % 3)
         0: begin
           space = SPACE_TABLE + random.range(0, GROUPS - 1);
-          address = random.range(0, rules.states - 1) * 16 + random.range(0, rules.classes - 1);
+          class_index = random.range(0, rules.classes - 1);
+          address = random.range(0, rules.states - 1) * 16 + class_index;
           frames.push_back(make_header(NODE_BROADCAST, 0, space, address));
         end
         1: begin
@@ -1474,9 +1582,20 @@
       frames.push_back(make_header(1, 0, SPACE_TABLE, 0));
       ring_send(frames, identifier, 0, 1);
     end
-    for (int burst = 0; burst < 6; burst++) begin
-      bytes.push_back(rules.unused_byte());
-      ring_write(1, SPACE_CLASS, bytes[burst], random.next());
+    // The six bytes differ, since the model opens one outcome for each write but settles a
+    // location with one read-back.
+    while (bytes.size() < 6) begin
+      int value;
+      bit repeated;
+      value = rules.unused_byte();
+      repeated = 0;
+      foreach (bytes[burst]) begin
+        repeated |= bytes[burst] == value;
+      end
+      if (!repeated) begin
+        bytes.push_back(value);
+        ring_write(1, SPACE_CLASS, value, random.next());
+      end
     end
     ring_settle();
     foreach (bytes[burst]) begin
@@ -1542,6 +1661,7 @@
     longint bytes;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 8;
     length_min = PAYLOAD_BYTES + 1;
     length_max = 4 * PAYLOAD_BYTES;
@@ -1564,6 +1684,7 @@
   task automatic test_short_segments();
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 40;
     length_min = 4;
     length_max = 4;
@@ -1582,6 +1703,7 @@
   task automatic test_mix_48_8();
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 40;
     length_min = 8;
     length_max = 8;
@@ -1600,6 +1722,7 @@
   task automatic test_backpressure();
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 32;
     segments_target = 500;
 
@@ -1609,9 +1732,11 @@
     traffic_on = 1;
     fork
       begin
+        int percent;
         while (released < segments_target) begin
           @(negedge clk);
-          m_tready = random.chance(random.range(0, 3) == 0 ? 90 : 30);
+          percent = random.range(0, 3) == 0 ? 90 : 30;
+          m_tready = random.chance(percent);
         end
         m_tready = 1;
       end
@@ -1624,6 +1749,7 @@
     int waited;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     @(negedge clk);
     m_tready = 0;
     traffic_flows = 40;
@@ -1712,6 +1838,7 @@
     // Twenty-four states put a 1 on every state bit, and leave states 24 to 31 unreached.
     start(24, 4, 16);
     load_rules();
+    enable_dispatch();
     gap_percent = 25;
     gap_length = 40;
     between_gap = 6;
@@ -1787,10 +1914,10 @@
     @(negedge clk);
     mbist_en = 0;
 
-    // Both ports expect a first beat, so TREADY must be high for edge F+5 after a pass that ended.
-    repeat (5) @(negedge clk);
-    if (!s_tready[0] || !s_tready[1]) begin
-      fail($sformatf("edge F+5 after a pass that ended: s0_axis_tready %b s1_axis_tready %b, a first beat must be taken",
+    // The pass cleared DISPATCH_ENABLE, so TREADY stays 0 after the hold ends at F+4.
+    repeat (8) @(negedge clk);
+    if (s_tready[0] || s_tready[1]) begin
+      fail($sformatf("edge F+8 after a pass that ended: s0_axis_tready %b s1_axis_tready %b with DISPATCH_ENABLE cleared",
                      s_tready[0], s_tready[1]));
     end
     if (mbist_done || mbist_fail) begin
@@ -1804,6 +1931,7 @@
     // reload after the pass
     engine.forget_tables();
     load_rules();
+    enable_dispatch();
     traffic_flows = 16;
     segments_target = 120;
     traffic_on = 1;
@@ -1832,6 +1960,7 @@
     int released_at_rise;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 40;
     traffic_on = 1;
     wait_cycles(1500);
@@ -1916,6 +2045,7 @@
 
     // reload and scan again
     load_rules();
+    enable_dispatch();
     read_back_rules(4);
     ingress_pause[0] = 0;
     ingress_pause[1] = 0;
@@ -1988,6 +2118,7 @@
 
     // reload at once
     load_rules();
+    enable_dispatch();
     for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
       ring_read(cluster, spaces[cluster], addresses[cluster], value, care);
       if (value != values[cluster]) begin
@@ -2167,6 +2298,7 @@
     end
 
     // scanning after the last release
+    enable_dispatch();
     traffic_flows = 16;
     segments_target = 60;
     traffic_on = 1;
@@ -2494,6 +2626,7 @@
     int reads;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     expect_counts("after the rules are loaded");
     traffic_flows = 40;
     length_min = 1;
@@ -2524,6 +2657,7 @@
     int trials;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 16;
     foreach (lengths[round]) begin
       ingress_pause[0] = 1;
@@ -2769,6 +2903,7 @@
     int trials;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 64;
 
     // Each count takes its own trials. The values written lie just below 2^16, so the traffic after
@@ -2806,6 +2941,7 @@
   task automatic test_count_stall();
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 40;
     segments_target = 1000;
     traffic_on = 1;
@@ -2909,6 +3045,7 @@
     int identifier;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 24;
     segments_target = 2000;
     traffic_on = 1;
@@ -2944,14 +3081,21 @@
     @(negedge clk);
     rst_n = 1;
     engine.core_mode = DOMAIN_RUNNING;
+    wait_cycles(40);
+    if (first_accept_edge[0] >= 0 || first_accept_edge[1] >= 0) begin
+      fail($sformatf("first beats held through core reset taken at edges %0d and %0d after release, before the write to DISPATCH_ENABLE",
+                     first_accept_edge[0], first_accept_edge[1]));
+    end
+    expect_counts("with two first beats held after core reset");
+    enable_dispatch();
     wait_traffic_done(4000);
     keep_through_reset = 0;
     wait_cycles(20);
-    if (first_accept_edge[0] != 4 || first_accept_edge[1] != 4) begin
-      fail($sformatf("first beats held through core reset taken at edges %0d and %0d after release, expected 4",
+    if (first_accept_edge[0] < 0 || first_accept_edge[1] < 0 || first_accept_edge[0] != first_accept_edge[1]) begin
+      fail($sformatf("first beats held through core reset taken at edges %0d and %0d after release, expected one edge",
                      first_accept_edge[0], first_accept_edge[1]));
     end
-    expect_counts("after two first beats in the first cycle after core reset");
+    expect_counts("after two first beats in one cycle after core reset");
     expect_register(NODE_TOP, REGISTER_STATUS, 16'h1, 16'h1, "top STATUS after a count read in core reset");
     ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_STATUS, 64'h1);
     ring_settle();
@@ -2973,6 +3117,7 @@
     longint released_at;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 24;
     segments_target = 900;
     traffic_on = 1;
@@ -3016,6 +3161,7 @@
     int reads;
     start(4, 4, 16);
     load_rules();
+    enable_dispatch();
     traffic_flows = 40;
     traffic_on = 1;
     wait_cycles(1500);
@@ -3065,6 +3211,7 @@
     $display("count BIST: %0d count reads across the drain and the pass", reads);
 
     load_rules();
+    enable_dispatch();
     ingress_pause[0] = 0;
     ingress_pause[1] = 0;
     segments_target = issued + 200;
diff -ruN a/model/rxe_model.sv b/model/rxe_model.sv
--- a/model/rxe_model.sv
+++ b/model/rxe_model.sv
@@ -45,6 +45,7 @@
   localparam int COUNT_SEGMENTS = 0;
   localparam int COUNT_VERDICTS = 1;
   localparam int COUNT_HISTORY = 4096;          // core cycles of counted events kept
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
   // CORE AND RING CONDITIONS
   typedef enum int {
@@ -348,6 +349,15 @@
       return value - counted(cycle, step);
     endfunction
 
+    static function void add_unique_4(ref bit [3:0] list[$], input bit [3:0] value);
+      foreach (list[position]) begin
+        if (list[position] == value) begin
+          return;
+        end
+      end
+      list.push_back(value);
+    endfunction
+
     static function void add_unique(ref bit [31:0] list[$], input bit [31:0] value);
       foreach (list[position]) begin
         if (list[position] == value) begin
@@ -432,6 +442,14 @@
     endfunction
   endclass
 
+  // DISPATCH_ENABLE WRITE
+  // A write waiting for the core cycles that may perform it.
+  class rxe_dispatch_write;
+    bit [3:0] data;
+    longint first;
+    longint last;
+  endclass
+
   // SCAN ENGINE AND RING
   class rxe_engine;
     rxe_contents contents;
@@ -450,6 +468,11 @@
     int packets_applied;
     int packets_ignored;
     int uncertain_accesses;
+    longint clear_first;                        // first core cycle of a BIST pass's clear of DISPATCH_ENABLE (H+1)
+    longint clear_last;                         // and its last (R), NEVER while the pass holds the ports
+    int access_exact;                           // core cycles from a top write's last frame to its cycle, when measured
+    rxe_dispatch_write dispatch_writes[$];
+    bit dispatch_open_log [COUNT_HISTORY];      // a cluster may be enabled after each recent core cycle
 
     function new();
       contents = new();
@@ -462,6 +485,12 @@
       // ring cycle to spare.
       access_first = 4;
       access_reach = 16;
+      access_exact = -1;
+      clear_first = NEVER;
+      clear_last = NEVER;
+      foreach (dispatch_open_log[index]) begin
+        dispatch_open_log[index] = 0;
+      end
       core_mode = DOMAIN_RUNNING;
       ring_mode = DOMAIN_RUNNING;
       for (int node = 0; node < NODES; node++) begin
@@ -475,7 +504,10 @@
 
     // RESETS
     function void core_reset();
-      contents.put(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'hF);
+      set_dispatch(4'h0);
+      dispatch_writes.delete();
+      clear_first = NEVER;
+      clear_last = NEVER;
       contents.put(NODE_TOP, SPACE_REGISTERS, REGISTER_GATE_FORCE, 64'h0);
       for (int node = 0; node < NODES; node++) begin
         status[node][9:3] = '0;
@@ -505,6 +537,11 @@
       end
       counts[COUNT_SEGMENTS].advance(in_reset ? 0 : firsts);
       counts[COUNT_VERDICTS].advance(in_reset ? 0 : int'(handshake));
+      if (in_reset) begin
+        dispatch_open_log[core_step % COUNT_HISTORY] = 0;
+      end else begin
+        dispatch_cycle();
+      end
       if (top_read != null && !top_read.finished && core_step >= top_read.last) begin
         counts[top_read.count].finish_read(top_read);
         read_data[NODE_TOP] = {32'h0, top_read.choices[0]};
@@ -512,6 +549,96 @@
       end
     endfunction
 
+    // DISPATCH_ENABLE
+    // A write goes in at the end of its window of cycles, when the clear of a BIST pass is known
+    // around it. One that may have been performed on either side of the clear's last cycle
+    // leaves both outcomes open, and a read-back settles it.
+    function void set_dispatch(bit [3:0] value);
+      if (contents.has_choice(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE)) begin
+        uncertain_accesses--;
+      end
+      contents.put(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, {60'h0, value});
+    endfunction
+
+    function bit clearing(longint cycle);
+      return cycle >= clear_first && cycle <= clear_last;
+    endfunction
+
+    // A pass handed over at cycle HANDOVER clears DISPATCH_ENABLE from the next cycle on.
+    function void bist_handover(longint handover);
+      clear_first = handover + 1;
+      clear_last = NEVER;
+      set_dispatch(4'h0);
+    endfunction
+
+    // The pass's hold on the ports ends at cycle HOLD_END, the last of the clear.
+    function void bist_release(longint hold_end);
+      clear_last = hold_end;
+    endfunction
+
+    // A pass that may or may not have been handed over leaves DISPATCH_ENABLE unknown.
+    function void bist_unknown();
+      contents.forget(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE);
+    endfunction
+
+    function void dispatch_write(bit [3:0] data);
+      rxe_dispatch_write write;
+      write = new();
+      write.data = data;
+      write.first = core_step + (access_exact >= 0 ? access_exact : access_first);
+      write.last = core_step + (access_exact >= 0 ? access_exact : access_reach);
+      dispatch_writes.push_back(write);
+    endfunction
+
+    // Value after the write if performed in cycle CYCLE, seen at cycle NOW.
+    function bit [3:0] dispatch_outcome(rxe_dispatch_write write, longint cycle, longint now);
+      for (longint step = cycle; step <= now; step++) begin
+        if (clearing(step)) begin
+          return 4'h0;
+        end
+      end
+      return write.data;
+    endfunction
+
+    function void dispatch_cycle();
+      rxe_dispatch_write write;
+      bit [3:0] outcomes[$];
+      bit may_open;
+      if (clearing(core_step)) begin
+        set_dispatch(4'h0);
+      end
+      may_open = !contents.known(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE)
+                 || contents.get(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE) != 0;
+      foreach (dispatch_writes[position]) begin
+        if (dispatch_writes[position].first <= core_step && dispatch_writes[position].data != 0 && !clearing(core_step)) begin
+          may_open = 1;
+        end
+      end
+      while (dispatch_writes.size() > 0 && dispatch_writes[0].last <= core_step) begin
+        write = dispatch_writes.pop_front();
+        outcomes.delete();
+        for (longint cycle = write.first; cycle <= write.last; cycle++) begin
+          rxe_count::add_unique_4(outcomes, dispatch_outcome(write, cycle, core_step));
+        end
+        set_dispatch(outcomes[0]);
+        if (outcomes.size() > 1) begin
+          contents.open_choice(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, {60'h0, outcomes[1]});
+          uncertain_accesses++;
+        end
+        may_open = may_open || outcomes[0] != 0 || outcomes.size() > 1;
+      end
+      dispatch_open_log[core_step % COUNT_HISTORY] = may_open;
+    endfunction
+
+    // Whether a cluster may have been enabled after core cycle CYCLE, so that a first beat may
+    // be accepted two cycles later.
+    function bit dispatch_may_open(longint cycle);
+      if (cycle <= 0 || cycle <= core_step - COUNT_HISTORY || cycle > core_step) begin
+        return 1;
+      end
+      return dispatch_open_log[cycle % COUNT_HISTORY];
+    endfunction
+
     function bit count_settle(rxe_count_read read, bit [31:0] value);
       return counts[read.count].settle(read, value);
     endfunction
@@ -609,6 +736,10 @@
         end
         return;
       end
+      if (address == REGISTER_DISPATCH_ENABLE && core_mode == DOMAIN_RUNNING) begin
+        dispatch_write(data[3:0]);
+        return;
+      end
       if (address == REGISTER_DISPATCH_ENABLE || address == REGISTER_GATE_FORCE) begin
         if (core_mode == DOMAIN_RUNNING) begin
           contents.put(node, SPACE_REGISTERS, address, {60'h0, data[3:0]});
@@ -656,6 +787,10 @@
       end
       read_data[node] = contents.get(node, SPACE_REGISTERS, address);
       read_care[node] = contents.known_bits(node, SPACE_REGISTERS, address);
+      if (address == REGISTER_DISPATCH_ENABLE && (dispatch_writes.size() > 0
+          || (clear_first > core_step + access_first && clear_first <= core_step + access_reach))) begin
+        read_care[node] = '0;
+      end
     endfunction
 
     // MEMORY ACCESS
