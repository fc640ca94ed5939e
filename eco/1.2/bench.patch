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
@@ -849,8 +855,10 @@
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
@@ -1382,6 +1390,7 @@
     int bytes[$];
     bit performed;
     int kept;
+    int class_index;
 
     start(4, 4, 16);
     load_rules();
@@ -1398,7 +1407,8 @@
       case (access % 3)
         0: begin
           space = SPACE_TABLE + random.range(0, GROUPS - 1);
-          address = random.range(0, rules.states - 1) * 16 + random.range(0, rules.classes - 1);
+          class_index = random.range(0, rules.classes - 1);
+          address = random.range(0, rules.states - 1) * 16 + class_index;
           frames.push_back(make_header(NODE_BROADCAST, 0, space, address));
         end
         1: begin
@@ -1474,9 +1484,20 @@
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
@@ -1609,9 +1630,11 @@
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
