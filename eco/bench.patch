Release 1.1: the model and the bench for SEGMENT_COUNT and VERDICT_COUNT, with the count tests.
Generated file: a unified diff of tb/ and model/ from release 1.0 to release 1.1, written by
`make eco-patch ECO_PATCH_SOURCE=DIR` from an edited copy of the sources. make eco-sources applies it
with patch -p1 to a copy of the sources in build/eco/src.

diff -ruN a/tb/rxe_tb.sv b/tb/rxe_tb.sv
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -399,8 +399,13 @@
   int reopen_closed = 0;
   longint last_tlast_cycle = 0;
   bit bist_failing = 0;                         // a macro fault is applied, so done needs fail
+  longint own_firsts = 0;                       // first beats since the last core reset
+  longint own_handshakes = 0;                   // m_axis handshakes since the last core reset
+  int two_first_cycles = 0;                     // cycles that took a first beat on both ports
+  bit counts_written = 0;                       // a count was written since the last core reset
 
   always @(posedge clk) begin
+    int firsts;
     if (!rst_n) begin
       core_edges = 0;
       if (core_checks) begin
@@ -412,6 +417,10 @@
         flush_core();
       end
       core_flushed = 1;
+      own_firsts = 0;
+      own_handshakes = 0;
+      counts_written = 0;
+      engine.count_cycle(1, 0, 0);
     end else begin
       core_flushed = 0;
       core_edges++;
@@ -454,8 +463,10 @@
           fail($sformatf("m_axis changed before TREADY: tvalid %b tdata %h tuser %h, held %h %h", m_tvalid, m_tdata, m_tuser,
                          stalled_data, stalled_user));
         end
+        firsts = 0;
         for (int port = 0; port < 2; port++) begin
           if (s_tvalid[port] && s_tready[port]) begin
+            firsts += open_entry[port] == null;
             take_beat(port);
           end
         end
@@ -465,6 +476,10 @@
         if (m_tvalid && m_tready) begin
           take_verdict();
         end
+        own_firsts += firsts;
+        own_handshakes += m_tvalid && m_tready;
+        two_first_cycles += firsts == 2;
+        engine.count_cycle(0, firsts, m_tvalid && m_tready);
         egress_stalled = m_tvalid && !m_tready;
         stalled_data = m_tdata;
         stalled_user = m_tuser;
@@ -507,6 +522,7 @@
   endtask
 
   bit ring_manual = 0;                          // a test drives ring_in itself
+  int ring_first_edge = 3;                      // edge after ring reset that may drive a header
 
   always @(posedge ring_clk) begin
     ring_cycle = ring_cycle + 1;
@@ -526,7 +542,8 @@
       end else if (ring_current != null) begin
         ring_in_valid <= 0;
         ring_current = null;
-      end else if (ring_queue.size() > 0 && !ring_pause && ring_release_edges >= 3 && ring_spacing_met(ring_queue[0])) begin
+      end else if (ring_queue.size() > 0 && !ring_pause && ring_release_edges >= ring_first_edge
+                   && ring_spacing_met(ring_queue[0])) begin
         int node;
         ring_current = ring_queue.pop_front();
         node = ring_current.frames[0][15:13];
@@ -568,6 +585,9 @@
   bit [63:0] fetch_value [int];
   bit fetch_done [int];
   bit fetch_filled [int];
+  rxe_count_read fetch_read [int];
+  longint packet_step [int];                    // model's core cycle when a packet's last frame entered
+  longint packet_ring_cycle [int];
 
   initial begin
     for (int slot = 0; slot < HISTORY; slot++) begin
@@ -582,6 +602,8 @@
     bit [63:0] fill_care;
     int node;
     node = packet_frames[0][15:13];
+    packet_step[packet_identifier] = engine.core_step;
+    packet_ring_cycle[packet_identifier] = monitor_cycle;
     if (ring_trace) begin
       $display("ring packet %0d at cycle %0d: %p", packet_identifier, cycle, packet_frames);
     end
@@ -600,10 +622,40 @@
         history_care[slot] = fill_care[16 * (frame - 1) +: 16];
       end
       fetch_filled[packet_identifier] = 1;
+      if (node == NODE_TOP && engine.top_read != null) begin
+        if (!engine.top_read.finished) begin
+          fail($sformatf("fetch %0d from the top within %0d core cycles of its count read", packet_identifier,
+                         engine.access_reach));
+        end else if (engine.top_read.choices.size() > 0) begin
+          fetch_read[packet_identifier] = engine.top_read;
+        end
+      end
     end
     packet_done = 1;
   endtask
 
+  // A count read may have been performed in any cycle of its window, so the value fetched must be
+  // one that the count held there. The model then keeps only the outcomes that could show it.
+  task automatic check_count_fetch(int identifier);
+    rxe_count_read read;
+    bit [31:0] value;
+    bit found;
+    string name;
+    read = fetch_read[identifier];
+    value = fetch_value[identifier][31:0];
+    name = read.count == COUNT_SEGMENTS ? "SEGMENT_COUNT" : "VERDICT_COUNT";
+    found = 0;
+    foreach (read.choices[position]) begin
+      found |= read.choices[position] == value;
+    end
+    if (!found) begin
+      fail($sformatf("%s read %h (packet %0d), expected one of %p over core cycles %0d to %0d", name, value, identifier,
+                     read.choices, read.first, read.last));
+    end else if (!engine.count_settle(read, value)) begin
+      fail($sformatf("%s read %h, which no outcome of the earlier accesses gives", name, value));
+    end
+  endtask
+
   // The synchronizer releases the ring on the second edge after ring_rst_n rises, and the first
   // frame is taken on the third.
   int monitor_release = 0;
@@ -639,6 +691,9 @@
         fetch_value[history_packet[past]][16 * (history_frame[past] - 1) +: 16] = ring_out_data;
         if (history_frame[past] == 4) begin
           fetch_done[history_packet[past]] = 1;
+          if (fetch_read.exists(history_packet[past])) begin
+            check_count_fetch(history_packet[past]);
+          end
         end
       end
     end
@@ -869,6 +924,8 @@
     mbist_en = 0;
     bist_quiet = 0;
     bist_failing = 0;
+    two_first_cycles = 0;
+    ring_first_edge = 3;
   endtask
 
   // Segments queued at a port but not yet begun go back to their flows.
@@ -1385,10 +1442,10 @@
     // top registers
     ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'hFFF5);
     ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_ACTIVE, 64'hFFFF);
-    ring_write(NODE_TOP, SPACE_REGISTERS, 5, 64'hFFFF);
+    ring_write(NODE_TOP, SPACE_REGISTERS, 6, 64'hFFFF);
     ring_settle();
     expect_register(NODE_TOP, REGISTER_DISPATCH_ENABLE, 16'h5, 16'hFFFF, "DISPATCH_ENABLE written 0xFFF5");
-    expect_register(NODE_TOP, 5, 16'h0, 16'hFFFF, "unlisted top register");
+    expect_register(NODE_TOP, 6, 16'h0, 16'hFFFF, "unlisted top register");
     expect_register(NODE_TOP, 9'h1FF, 16'h0, 16'hFFFF, "unlisted top register");
     expect_register(1, 1, 16'h0, 16'hFFFF, "unlisted cluster register");
     expect_register(3, 9'h100, 16'h0, 16'hFFFF, "unlisted cluster register");
@@ -2344,6 +2401,704 @@
     start(4, 4, 16);
   endtask
 
+  // SEGMENT AND VERDICT COUNTS
+  // Reads of the top run in a process of their own, so that the simulator builds the ring read
+  // once instead of at every call. An address of -1 fetches the read data alone.
+  int reader_address;
+  bit [63:0] reader_value;
+  bit reader_busy = 0;
+
+  initial begin
+    bit [63:0] care;
+    forever begin
+      wait (reader_busy);
+      if (reader_address < 0) begin
+        ring_fetch(NODE_TOP, reader_value, care);
+      end else begin
+        read_register(NODE_TOP, reader_address, reader_value);
+      end
+      reader_busy = 0;
+    end
+  end
+
+  task automatic read_count(int address, output bit [31:0] value);
+    reader_address = address;
+    reader_busy = 1;
+    wait (!reader_busy);
+    value = reader_value[31:0];
+    if (reader_value[63:32] != 0) begin
+      fail($sformatf("top register %0d reads %h, above 32 bits", address, reader_value));
+    end
+  endtask
+
+  task automatic expect_count(int address, bit [31:0] expected, string what);
+    bit [31:0] value;
+    read_count(address, value);
+    if (value != expected) begin
+      fail($sformatf("%s: top register %0d reads %h, expected %h", what, address, value, expected));
+    end
+  endtask
+
+  // Both counts and ACTIVE, read with no first beat and no handshake in between. Unless a count
+  // was written, they must match the bench's own counts, and their difference the entries in use.
+  task automatic expect_counts(string what);
+    bit [31:0] segments;
+    bit [31:0] verdicts;
+    bit [31:0] active;
+    longint firsts;
+    longint handshakes;
+    firsts = own_firsts;
+    handshakes = own_handshakes;
+    read_count(REGISTER_SEGMENT_COUNT, segments);
+    read_count(REGISTER_VERDICT_COUNT, verdicts);
+    read_count(REGISTER_ACTIVE, active);
+    if (own_firsts != firsts || own_handshakes != handshakes) begin
+      fail($sformatf("%s: traffic moved while the counts were read (%0d first beats, %0d handshakes)", what,
+                     own_firsts - firsts, own_handshakes - handshakes));
+      return;
+    end
+    if (counts_written) begin
+      return;
+    end
+    if (segments != 32'(own_firsts) || verdicts != 32'(own_handshakes)) begin
+      fail($sformatf("%s: SEGMENT_COUNT %0d VERDICT_COUNT %0d, the bench took %0d first beats and %0d handshakes", what,
+                     segments, verdicts, own_firsts, own_handshakes));
+    end
+    if (segments - verdicts != 32'(active[9:4]) || int'(active[9:4]) != order.size()) begin
+      fail($sformatf("%s: SEGMENT_COUNT - VERDICT_COUNT is %0d, ACTIVE shows %0d entries in use, the bench holds %0d", what,
+                     segments - verdicts, active[9:4], order.size()));
+    end
+  endtask
+
+  // Waits until no first beat has been taken for QUIET cycles.
+  task automatic wait_ports_quiet(int quiet, int limit);
+    longint firsts;
+    int waited;
+    waited = 0;
+    firsts = -1;
+    while (firsts != own_firsts && waited < limit) begin
+      firsts = own_firsts;
+      wait_cycles(quiet);
+      waited += quiet;
+    end
+    if (firsts != own_firsts) begin
+      fail($sformatf("first beats still taken after %0d cycles", limit));
+    end
+  endtask
+
+  // The bench's first beats and handshakes over a workload of mixed lengths, with reads of both
+  // counts all through it. One-byte to four-byte segments make both ports take a first beat in
+  // one cycle now and then.
+  task automatic test_count_workload();
+    bit [31:0] value;
+    int reads;
+    start(4, 4, 16);
+    load_rules();
+    expect_counts("after the rules are loaded");
+    traffic_flows = 40;
+    length_min = 1;
+    length_max = SEGMENT_BYTES;
+    short_percent = 30;
+    segments_target = 1500;
+    traffic_on = 1;
+    reads = 0;
+    while (issued < segments_target) begin
+      read_count(reads % 2 == 0 ? REGISTER_SEGMENT_COUNT : REGISTER_VERDICT_COUNT, value);
+      reads++;
+    end
+    wait_traffic_done(60000);
+    wait_cycles(20);
+    expect_counts("after the workload");
+    if (two_first_cycles == 0) begin
+      fail("count workload: no cycle took a first beat on both ports");
+    end
+    $display("count workload: %0d segments, %0d cycles with two first beats, %0d count reads under traffic", released,
+             two_first_cycles, reads);
+  endtask
+
+  // Both ports offer a first beat from the same edge in an idle block, which takes both in one
+  // cycle, and SEGMENT_COUNT must add two.
+  task automatic test_count_two_first();
+    int lengths [6] = '{1, 4, 16, 48, 2, 8};
+    bit done;
+    int trials;
+    start(4, 4, 16);
+    load_rules();
+    traffic_flows = 16;
+    foreach (lengths[round]) begin
+      ingress_pause[0] = 1;
+      ingress_pause[1] = 1;
+      send_segment(0, take_flow(), lengths[round]);
+      send_segment(1, take_flow(), lengths[round]);
+      segments_target = issued;
+      first_accept_cycle[0] = -1;
+      first_accept_cycle[1] = -1;
+      @(negedge clk);
+      ingress_pause[0] = 0;
+      ingress_pause[1] = 0;
+      wait_traffic_done(4000);
+      wait_cycles(20);
+      if (first_accept_cycle[0] < 0 || first_accept_cycle[0] != first_accept_cycle[1]) begin
+        fail($sformatf("%0d-byte segments offered together were taken at cycles %0d and %0d, not in one cycle",
+                       lengths[round], first_accept_cycle[0], first_accept_cycle[1]));
+      end
+      expect_counts($sformatf("after two %0d-byte first beats in one cycle", lengths[round]));
+    end
+    if (own_firsts != 2 * $size(lengths)) begin
+      fail($sformatf("the bench took %0d first beats, expected %0d", own_firsts, 2 * $size(lengths)));
+    end
+
+    // a read performed in the cycle after a pair
+    traffic_flows = 64;
+    done = 0;
+    trials = 0;
+    while (!done && trials < 10) begin
+      count_read_trial((trials / 2) % 5, trials % 2, done);
+      trials++;
+    end
+    if (!done) begin
+      fail($sformatf("SEGMENT_COUNT: no read in %0d trials was performed in the cycle after a pair of first beats", trials));
+    end
+  endtask
+
+  // HELD VERDICTS AND RING PHASE
+  // Sends COUNT four-byte segments with m_axis_tready low and waits until every verdict is held,
+  // so that a burst of TREADY then hands over one verdict in each cycle.
+  task automatic hold_verdicts(int count);
+    longint started;
+    @(negedge clk);
+    m_tready = 0;
+    for (int segment = 0; segment < count; segment++) begin
+      send_segment(segment % 2, take_flow(), 4);
+    end
+    segments_target = issued;
+    started = cycle;
+    while ((port_queue[0].size() > 0 || port_queue[1].size() > 0 || port_current[0] != null || port_current[1] != null)
+           && cycle - started < 2000) begin
+      @(posedge clk);
+    end
+    wait_cycles(4 * PORT_LATENCY);
+    if (order.size() != count || !m_tvalid) begin
+      fail($sformatf("%0d verdicts held with TREADY low, m_axis_tvalid %b, expected %0d", order.size(), m_tvalid, count));
+    end
+  endtask
+
+  // Sends FRAMES so that the last frame enters at a ring edge whose cycle is PHASE modulo five,
+  // raises m_axis_tready for HANDSHAKES core cycles from the first falling edge after the header
+  // enters, and queues SEGMENTS one-beat segments on the ports LEAD cycles later. The ring cycle
+  // holds five phases a fifth of a core cycle apart, so one phase keeps the same core edge after
+  // each ring edge until the clocks drift by that much.
+  task automatic send_in_phase(bit [15:0] frames[$], int phase, int handshakes, int segments, int lead,
+                               output int identifier);
+    int started;
+    ring_settle();
+    ring_pause = 1;
+    ring_send(frames, identifier);
+    @(negedge ring_clk);
+    while ((ring_cycle + 1 + frames.size()) % 5 != phase) begin
+      @(negedge ring_clk);
+    end
+    started = ring_started;
+    ring_pause = 0;
+    while (ring_started == started) begin
+      @(posedge ring_clk);
+    end
+    @(negedge clk);
+    if (segments > 0) begin
+      repeat (lead) @(negedge clk);
+      for (int segment = 0; segment < segments; segment++) begin
+        send_segment(segment % 2, take_flow(), random.range(1, 4));
+      end
+      segments_target = issued;
+    end
+    if (handshakes > 0) begin
+      m_tready = 1;
+      repeat (handshakes) @(negedge clk);
+      m_tready = 0;
+    end
+    while (!packet_step.exists(identifier)) begin
+      @(posedge ring_clk);
+    end
+    if (packet_ring_cycle[identifier] % 5 != phase) begin
+      fail($sformatf("packet %0d entered in ring phase %0d, sent for phase %0d", identifier, packet_ring_cycle[identifier] % 5,
+                     phase));
+    end
+  endtask
+
+  // Core cycles from the last frame of a read of the top, in ring phase PHASE, to the cycle that
+  // performs it. Held verdicts leave one a cycle across the read, so VERDICT_COUNT tells the
+  // cycle apart from its neighbours. Returns -1 unless the value fits exactly one cycle.
+  task automatic perform_offset(int phase, output int offset);
+    bit [31:0] base;
+    bit [31:0] value;
+    bit [15:0] frames[$];
+    int identifier;
+    longint from_step;
+    int fits;
+    hold_verdicts(ROB_ENTRIES - 2);
+    read_count(REGISTER_VERDICT_COUNT, base);
+    from_step = engine.core_step;
+    frames.push_back(make_header(NODE_TOP, 0, SPACE_REGISTERS, REGISTER_VERDICT_COUNT));
+    send_in_phase(frames, phase, ROB_ENTRIES - 2, 0, 0, identifier);
+    read_count(-1, value);
+    offset = -1;
+    fits = 0;
+    for (longint step = packet_step[identifier] - 20; step <= packet_step[identifier] + 40; step++) begin
+      if (base + engine.counts[COUNT_VERDICTS].counted(from_step + 1, step - 1) == value) begin
+        fits++;
+        offset = int'(step - packet_step[identifier]);
+      end
+    end
+    if (fits != 1) begin
+      offset = -1;
+    end
+    @(negedge clk);
+    m_tready = 1;
+    wait_traffic_done(4000);
+  endtask
+
+  // A write performed in a cycle that also counts loads the value written and drops that cycle's
+  // first beats or handshake. The cycle that performs the write is found from reads in the same
+  // ring phase before and after it, which must agree. A trial whose write cycle counted nothing,
+  // or whose reads disagree, proves nothing and is repeated. One-beat segments on both ports are
+  // taken every other cycle, so the trials also move the traffic by a cycle against the write.
+  task automatic count_write_trial(int count, int phase, int lead, bit [15:0] written, output bit done);
+    int first_offset;
+    int second_offset;
+    int identifier;
+    bit [15:0] frames[$];
+    bit [31:0] value;
+    bit [31:0] expected;
+    longint performed;
+    int events;
+    string name;
+    string event_name;
+    name = count == COUNT_SEGMENTS ? "SEGMENT_COUNT" : "VERDICT_COUNT";
+    event_name = count == COUNT_SEGMENTS ? "first beats" : "handshakes";
+    done = 0;
+    perform_offset(phase, first_offset);
+    if (first_offset < 0) begin
+      return;
+    end
+
+    if (count == COUNT_VERDICTS) begin
+      hold_verdicts(ROB_ENTRIES - 2);
+    end
+    frames.push_back(make_header(NODE_TOP, 1, SPACE_REGISTERS, REGISTER_SEGMENT_COUNT + count));
+    frames.push_back(written);
+    counts_written = 1;
+    send_in_phase(frames, phase, count == COUNT_VERDICTS ? ROB_ENTRIES - 2 : 0, count == COUNT_SEGMENTS ? 40 : 0, lead,
+                  identifier);
+    @(negedge clk);
+    m_tready = 1;
+    wait_traffic_done(4000);
+    wait_cycles(20);
+    read_count(REGISTER_SEGMENT_COUNT + count, value);
+    performed = packet_step[identifier] + first_offset;
+    events = int'(engine.counts[count].counted(performed, performed));
+    expected = 32'(written) + engine.counts[count].counted(performed + 1, engine.core_step);
+
+    perform_offset(phase, second_offset);
+    if (second_offset != first_offset) begin
+      $display("%s write in ring phase %0d: reads performed %0d and %0d cycles after their last frame, trial repeated", name,
+               phase, first_offset, second_offset);
+      return;
+    end
+    $display("%s written %h in ring phase %0d, %0d cycles after its last frame, in a cycle with %0d %s: reads %h, expected %h",
+             name, written, phase, first_offset, events, event_name, value, expected);
+    if (events == 0) begin
+      return;
+    end
+    done = 1;
+    if (value != expected) begin
+      fail($sformatf("%s written %h in a cycle with %0d %s reads %h after the traffic, expected %h", name, written, events,
+                     event_name, value, expected));
+    end
+  endtask
+
+  // A read of SEGMENT_COUNT performed in the cycle after a pair of first beats must show the pair,
+  // which is still pending in that cycle. The cycle that performs the read is found as for a write.
+  // A trial whose cycle before took no pair, or whose offsets disagree, proves nothing.
+  task automatic count_read_trial(int phase, int lead, output bit done);
+    int first_offset;
+    int second_offset;
+    int identifier;
+    bit [15:0] frames[$];
+    bit [31:0] base;
+    bit [31:0] value;
+    bit [31:0] expected;
+    longint from_step;
+    longint performed;
+    int firsts_before;
+    done = 0;
+    perform_offset(phase, first_offset);
+    if (first_offset < 0) begin
+      return;
+    end
+
+    read_count(REGISTER_SEGMENT_COUNT, base);
+    from_step = engine.core_step;
+    frames.push_back(make_header(NODE_TOP, 0, SPACE_REGISTERS, REGISTER_SEGMENT_COUNT));
+    send_in_phase(frames, phase, 0, 40, lead, identifier);
+    read_count(-1, value);
+    wait_traffic_done(4000);
+    wait_cycles(20);
+    performed = packet_step[identifier] + first_offset;
+    firsts_before = int'(engine.counts[COUNT_SEGMENTS].counted(performed - 1, performed - 1));
+    expected = base + engine.counts[COUNT_SEGMENTS].counted(from_step + 1, performed - 1);
+
+    perform_offset(phase, second_offset);
+    if (second_offset != first_offset) begin
+      $display("SEGMENT_COUNT read in ring phase %0d: reads performed %0d and %0d cycles after their last frame, repeated",
+               phase, first_offset, second_offset);
+      return;
+    end
+    $display("SEGMENT_COUNT read in ring phase %0d, %0d cycles after its last frame, %0d first beats before: %h, expected %h",
+             phase, first_offset, firsts_before, value, expected);
+    if (firsts_before != 2) begin
+      return;
+    end
+    done = 1;
+    if (value != expected) begin
+      fail($sformatf("SEGMENT_COUNT read in the cycle after a pair of first beats: %h, expected %h", value, expected));
+    end
+  endtask
+
+  task automatic test_count_write();
+    bit done;
+    int trials;
+    start(4, 4, 16);
+    load_rules();
+    traffic_flows = 64;
+
+    // Each count takes its own trials. The values written lie just below 2^16, so the traffic after
+    // the write carries into bit 16.
+    for (int count = COUNT_SEGMENTS; count <= COUNT_VERDICTS; count++) begin
+      done = 0;
+      trials = 0;
+      while (!done && trials < 10) begin
+        count_write_trial(count, (trials / 2) % 5, trials % 2, 16'hFFF0 - 16'(trials), done);
+        trials++;
+      end
+      if (!done) begin
+        fail($sformatf("%s: no write in %0d trials was performed in a cycle that counted", count == COUNT_SEGMENTS
+                       ? "SEGMENT_COUNT" : "VERDICT_COUNT", trials));
+      end
+    end
+
+    // writes with the block idle
+    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_SEGMENT_COUNT, 64'h1234);
+    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_VERDICT_COUNT, 64'h8001);
+    ring_settle();
+    for (int address = REGISTER_SEGMENT_COUNT; address <= REGISTER_VERDICT_COUNT; address++) begin
+      expect_count(address, address == REGISTER_SEGMENT_COUNT ? 32'h1234 : 32'h8001, "count written in an idle block");
+    end
+    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_SEGMENT_COUNT, 64'h0);
+    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_VERDICT_COUNT, 64'h0);
+    ring_settle();
+    for (int address = REGISTER_SEGMENT_COUNT; address <= REGISTER_VERDICT_COUNT; address++) begin
+      expect_count(address, 32'h0, "count cleared by a write");
+    end
+  endtask
+
+  // SEGMENT_COUNT minus VERDICT_COUNT against the entries in use, first with TREADY held low
+  // until the verdict entries are full and the ports stop, then with the parser stopped early.
+  task automatic test_count_stall();
+    start(4, 4, 16);
+    load_rules();
+    traffic_flows = 40;
+    segments_target = 1000;
+    traffic_on = 1;
+    wait_cycles(600);
+
+    @(negedge clk);
+    m_tready = 0;
+    wait_ports_quiet(200, 4000);
+    expect_counts("m_axis_tready held low until the ports stopped");
+    if (order.size() < ROB_ENTRIES - 1) begin
+      fail($sformatf("the ports stopped with %0d verdict entries in use, fewer than %0d", order.size(), ROB_ENTRIES - 1));
+    end
+    @(negedge clk);
+    m_tready = 1;
+    wait_cycles(400);
+
+    traffic_on = 0;
+    wait_cycles(12);
+    @(negedge clk);
+    m_tready = 0;
+    wait_ports_quiet(100, 2000);
+    expect_counts("m_axis_tready held low with the parser stopped");
+    $display("count stall: %0d entries in use with the parser stopped", order.size());
+
+    // TREADY in random bursts to the end
+    @(negedge clk);
+    m_tready = 1;
+    traffic_on = 1;
+    while (issued < segments_target) begin
+      @(negedge clk);
+      m_tready = random.chance(60);
+    end
+    m_tready = 1;
+    wait_traffic_done(40000);
+    wait_cycles(20);
+    expect_counts("at the end of the stalls");
+  endtask
+
+  // Releases the core reset so that the top takes the last frame of a read at the first ring edge
+  // at or after the synchronized release, as early as the access is sure to be performed, and
+  // returns what it read.
+  task automatic release_with_read(int address, output bit [31:0] value);
+    bit [15:0] frames[$];
+    int identifier;
+    int started;
+    realtime release_edge;
+    ring_settle();
+    ring_pause = 1;
+    frames.push_back(make_header(NODE_TOP, 0, SPACE_REGISTERS, address));
+    ring_send(frames, identifier);
+    started = ring_started;
+
+    // The header is driven at the next rising ring edge and taken one ring cycle after it.
+    @(negedge ring_clk);
+    ring_pause = 0;
+    release_edge = $realtime + RING_PERIOD / 2.0;
+    while ($realtime + 1.5 * clock_period <= release_edge) begin
+      @(negedge clk);
+    end
+    rst_n = 1;
+    release_edge = $realtime + 1.5 * clock_period;
+    engine.core_mode = DOMAIN_RUNNING;
+    while (ring_started == started) begin
+      @(posedge ring_clk);
+    end
+    if (ring_header_time + RING_PERIOD < release_edge || ring_header_time >= release_edge) begin
+      fail($sformatf("read header taken at %0.1f ns, not in the first ring cycle after the release at %0.1f ns",
+                     ring_header_time + RING_PERIOD, release_edge));
+    end
+    read_count(-1, value);
+  endtask
+
+  // With AFTER_EVENTS set, the reset is asserted at the first falling edge after a cycle that took a
+  // first beat and an m_axis handshake, so that both are still pending in the counts when it arrives.
+  task automatic core_reset_now(bit after_events = 0);
+    longint firsts;
+    longint handshakes;
+    int waited;
+    waited = 0;
+    do begin
+      firsts = own_firsts;
+      handshakes = own_handshakes;
+      @(negedge clk);
+      waited++;
+    end while (after_events && (own_firsts == firsts || own_handshakes == handshakes) && waited < 2000);
+    if (after_events && (own_firsts == firsts || own_handshakes == handshakes)) begin
+      fail($sformatf("no cycle took both a first beat and an m_axis handshake in %0d cycles", waited));
+    end
+    rst_n = 0;
+    traffic_on = 0;
+    engine.core_mode = DOMAIN_IN_RESET;
+    engine.core_reset();
+  endtask
+
+  // A core reset in traffic clears both counts, and a read as early as possible after the release
+  // returns 0. A count read that reaches the top in reset is dropped at the release. First beats
+  // held through reset, taken in the first cycle after it, are counted.
+  task automatic test_count_core_reset();
+    bit [31:0] value;
+    bit [15:0] frames[$];
+    int identifier;
+    start(4, 4, 16);
+    load_rules();
+    traffic_flows = 24;
+    segments_target = 2000;
+    traffic_on = 1;
+    wait_cycles(1000);
+    read_count(REGISTER_SEGMENT_COUNT, value);
+    if (value == 0) begin
+      fail("SEGMENT_COUNT reads 0 after 1,000 cycles of traffic");
+    end
+
+    // in traffic
+    core_reset_now(1);
+    $display("core reset asserted at cycle %0d with %0d segments in the block, %0d counted", cycle, order.size(), value);
+    wait_ring(4);
+    release_with_read(REGISTER_SEGMENT_COUNT, value);
+    if (value != 0) begin
+      fail($sformatf("SEGMENT_COUNT read in the first ring cycle after core reset: %h, expected 0", value));
+    end
+    expect_counts("after the core reset");
+
+    // a read in reset and first beats held through it
+    core_reset_now();
+    wait_cycles(2);
+    frames.push_back(make_header(NODE_TOP, 0, SPACE_REGISTERS, REGISTER_VERDICT_COUNT));
+    ring_send(frames, identifier);
+    ring_settle();
+    keep_through_reset = 1;
+    for (int port = 0; port < 2; port++) begin
+      send_segment(port, take_flow(), 16);
+    end
+    segments_target = issued;
+    first_accept_edge[0] = -1;
+    first_accept_edge[1] = -1;
+    @(negedge clk);
+    rst_n = 1;
+    engine.core_mode = DOMAIN_RUNNING;
+    wait_traffic_done(4000);
+    keep_through_reset = 0;
+    wait_cycles(20);
+    if (first_accept_edge[0] != 4 || first_accept_edge[1] != 4) begin
+      fail($sformatf("first beats held through core reset taken at edges %0d and %0d after release, expected 4",
+                     first_accept_edge[0], first_accept_edge[1]));
+    end
+    expect_counts("after two first beats in the first cycle after core reset");
+    expect_register(NODE_TOP, REGISTER_STATUS, 16'h1, 16'h1, "top STATUS after a count read in core reset");
+    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_STATUS, 64'h1);
+    ring_settle();
+
+    segments_target = issued + 300;
+    traffic_on = 1;
+    wait_traffic_done(30000);
+    wait_cycles(20);
+    expect_counts("after traffic behind two core resets");
+  endtask
+
+  // A ring reset in traffic leaves both counts counting, and a read in the first ring cycle that
+  // the ring takes after the release returns a count of the whole traffic.
+  task automatic test_count_ring_reset();
+    bit [31:0] value;
+    bit [15:0] frames[$];
+    int identifier;
+    longint firsts;
+    longint released_at;
+    start(4, 4, 16);
+    load_rules();
+    traffic_flows = 24;
+    segments_target = 900;
+    traffic_on = 1;
+    wait_cycles(1000);
+
+    @(negedge ring_clk);
+    ring_rst_n = 0;
+    ring_queue.delete();
+    engine.ring_reset();
+    firsts = own_firsts;
+    $display("ring reset asserted at cycle %0d with %0d first beats taken", cycle, firsts);
+    wait_ring(6);
+
+    frames.push_back(make_header(NODE_TOP, 0, SPACE_REGISTERS, REGISTER_SEGMENT_COUNT));
+    ring_send(frames, identifier);
+    ring_first_edge = 2;
+    @(negedge ring_clk);
+    ring_rst_n = 1;
+    released_at = ring_cycle;
+    engine.ring_mode = DOMAIN_RUNNING;
+    read_count(-1, value);
+    ring_first_edge = 3;
+    if (packet_ring_cycle[identifier] != released_at + 3) begin
+      fail($sformatf("read taken at ring edge %0d after ring_rst_n rose, expected 3, the first after the synchronized release",
+                     packet_ring_cycle[identifier] - released_at));
+    end
+    if (value < 32'(firsts)) begin
+      fail($sformatf("SEGMENT_COUNT read after a ring reset: %0d, below the %0d first beats taken before it", value, firsts));
+    end
+    read_count(REGISTER_VERDICT_COUNT, value);
+    wait_traffic_done(30000);
+    wait_cycles(20);
+    expect_counts("after a ring reset in traffic");
+  endtask
+
+  // VERDICT_COUNT goes on through the drain and SEGMENT_COUNT holds while the ports are closed.
+  task automatic test_count_bist();
+    bit [31:0] value;
+    longint firsts;
+    longint started;
+    int reads;
+    start(4, 4, 16);
+    load_rules();
+    traffic_flows = 40;
+    traffic_on = 1;
+    wait_cycles(1500);
+    while (!(open_entry[0] != null || open_entry[1] != null) || (s_tvalid[0] && open_entry[0] == null)
+           || (s_tvalid[1] && open_entry[1] == null)) begin
+      @(negedge clk);
+    end
+    mbist_en = 1;
+    traffic_on = 0;
+    ingress_pause[0] = 1;
+    ingress_pause[1] = 1;
+    withdraw_queued();
+    $display("mbist_en raised at cycle %0d with %0d segments in the block", cycle, order.size());
+
+    // drain
+    reads = 0;
+    while (order.size() > 0 && reads < 40) begin
+      read_count(reads % 2 == 0 ? REGISTER_SEGMENT_COUNT : REGISTER_VERDICT_COUNT, value);
+      reads++;
+    end
+    while (port_current[0] != null || port_current[1] != null) begin
+      @(negedge clk);
+    end
+    engine.forget_tables();
+    firsts = own_firsts;
+    while (order.size() > 0) begin
+      @(negedge clk);
+    end
+    wait_cycles(20);
+    expect_counts("in the BIST pass after the drain");
+    if (own_firsts != firsts) begin
+      fail($sformatf("%0d first beats taken with the ports closed for BIST", own_firsts - firsts));
+    end
+
+    started = cycle;
+    while (!mbist_done && cycle - started < 10 * 512 + 2000) begin
+      read_count(REGISTER_SEGMENT_COUNT, value);
+      reads++;
+    end
+    if (!mbist_done) begin
+      fail("mbist_done never rose");
+    end
+    expect_counts("at the end of the BIST pass");
+    @(negedge clk);
+    mbist_en = 0;
+    wait_cycles(8);
+    $display("count BIST: %0d count reads across the drain and the pass", reads);
+
+    load_rules();
+    ingress_pause[0] = 0;
+    ingress_pause[1] = 0;
+    segments_target = issued + 200;
+    traffic_on = 1;
+    wait_traffic_done(30000);
+    wait_cycles(20);
+    expect_counts("after the BIST pass and the reload");
+  endtask
+
+  // The count tests run in a process of their own, like the reads of the top, which keeps the
+  // simulator's build of the main process to the size it had before them.
+  string count_test = "";
+
+  initial begin
+    forever begin
+      wait (count_test != "");
+      case (count_test)
+        "count_workload": test_count_workload();
+        "count_two_first": test_count_two_first();
+        "count_write": test_count_write();
+        "count_stall": test_count_stall();
+        "count_core_reset": test_count_core_reset();
+        "count_ring_reset": test_count_ring_reset();
+        default: test_count_bist();
+      endcase
+      count_test = "";
+    end
+  end
+
+  task automatic run_count_test(string name);
+    count_test = name;
+    wait (count_test == "");
+  endtask
+
   // RUN
   // The sign-off bench takes twelve runs at most, so a run may name several tests, separated by
   // commas, which then run in turn, each from its own reset.
@@ -2372,6 +3127,8 @@
       "status_fail": test_status_fail();
       "bist_access_race": test_bist_access_race();
       "scan_ring": test_scan_ring();
+      "count_workload", "count_two_first", "count_write", "count_stall", "count_core_reset", "count_ring_reset",
+        "count_bist": run_count_test(name);
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2404,6 +3161,7 @@
 
       // back to idle
       wait_gates_closed(20, active);
+      expect_counts($sformatf("end of test %s", test_name));
     end
     finish();
   end
diff -ruN a/model/rxe_model.sv b/model/rxe_model.sv
--- a/model/rxe_model.sv
+++ b/model/rxe_model.sv
@@ -32,6 +32,8 @@
   localparam int REGISTER_DISPATCH_ENABLE = 1;
   localparam int REGISTER_GATE_FORCE = 2;
   localparam int REGISTER_ACTIVE = 3;
+  localparam int REGISTER_SEGMENT_COUNT = 4;
+  localparam int REGISTER_VERDICT_COUNT = 5;
   localparam int STATUS_DROPPED = 0;
   localparam int STATUS_OVERRUN = 1;
   localparam int STATUS_PENDING = 2;
@@ -39,6 +41,11 @@
   localparam int STATUS_MBIST_FAIL = 4;
   localparam int STATUS_FAIL_LSB = 5;
 
+  // COUNTS
+  localparam int COUNT_SEGMENTS = 0;
+  localparam int COUNT_VERDICTS = 1;
+  localparam int COUNT_HISTORY = 4096;          // core cycles of counted events kept
+
   // CORE AND RING CONDITIONS
   typedef enum int {
     DOMAIN_RUNNING,
@@ -285,6 +292,146 @@
     endfunction
   endclass
 
+  // COUNT READ
+  // A read of a count, with the core cycles that may perform it and the values it may return.
+  class rxe_count_read;
+    int count;
+    longint first;
+    longint last;
+    int generation;
+    bit finished;
+    bit [31:0] choices[$];
+  endclass
+
+  // SEGMENT OR VERDICT COUNT
+  // The bench sees when a packet reaches the top but not the core cycle in which the top performs
+  // it, so an access is given a window of cycles. A count is kept as a list of values, one for each
+  // outcome that a write's window left open, and every value moves with each counted event.
+  class rxe_count;
+    bit [31:0] values[$];
+    bit [31:0] total;
+    bit [31:0] total_log [COUNT_HISTORY];       // total after each recent core cycle
+    longint step;
+    int generation;
+    bit write_open;
+    bit write_optional;
+    bit [31:0] write_value;
+    longint write_first;
+    longint write_last;
+
+    function new();
+      values.push_back('0);
+      total = '0;
+      step = 0;
+      generation = 0;
+      write_open = 0;
+      foreach (total_log[index]) begin
+        total_log[index] = '0;
+      end
+    endfunction
+
+    // Events counted from cycle FIRST to cycle LAST, both included.
+    function bit [31:0] counted(longint first, longint last);
+      if (last < first) begin
+        return '0;
+      end
+      return total_log[last % COUNT_HISTORY] - (first > 1 ? total_log[(first - 1) % COUNT_HISTORY] : 32'h0);
+    endfunction
+
+    function bit kept(longint first);
+      return first > step - COUNT_HISTORY + 1;
+    endfunction
+
+    // Value in cycle CYCLE of a candidate that stands at VALUE now. A cycle's value holds the
+    // events of the cycles before it.
+    function bit [31:0] value_in(bit [31:0] value, longint cycle);
+      return value - counted(cycle, step);
+    endfunction
+
+    static function void add_unique(ref bit [31:0] list[$], input bit [31:0] value);
+      foreach (list[position]) begin
+        if (list[position] == value) begin
+          return;
+        end
+      end
+      list.push_back(value);
+    endfunction
+
+    function void clear();
+      values.delete();
+      values.push_back('0);
+      write_open = 0;
+      generation++;
+    endfunction
+
+    function void advance(int events);
+      step++;
+      total += 32'(events);
+      total_log[step % COUNT_HISTORY] = total;
+      foreach (values[position]) begin
+        values[position] += 32'(events);
+      end
+      if (write_open && step >= write_last) begin
+        finish_write();
+      end
+    endfunction
+
+    // The cycle of the write loads the value and drops that cycle's events.
+    function void finish_write();
+      bit [31:0] loaded[$];
+      for (longint cycle = write_first; cycle <= write_last; cycle++) begin
+        add_unique(loaded, write_value + counted(cycle + 1, step));
+      end
+      if (write_optional) begin
+        foreach (values[position]) begin
+          add_unique(loaded, values[position]);
+        end
+      end
+      values = loaded;
+      write_open = 0;
+      generation++;
+    endfunction
+
+    function void start_write(bit [31:0] value, longint first, longint last, bit optional);
+      write_open = 1;
+      write_optional = optional;
+      write_value = value;
+      write_first = first;
+      write_last = last;
+    endfunction
+
+    function void finish_read(rxe_count_read read);
+      read.choices.delete();
+      for (longint cycle = read.first; cycle <= read.last; cycle++) begin
+        foreach (values[position]) begin
+          add_unique(read.choices, value_in(values[position], cycle));
+        end
+      end
+      read.generation = generation;
+      read.finished = 1;
+    endfunction
+
+    // Keeps the candidates that could have shown VALUE to the read. Returns 0 when none could.
+    function bit settle(rxe_count_read read, bit [31:0] value);
+      bit [31:0] matching[$];
+      if (read.generation != generation || !kept(read.first)) begin
+        return 1;
+      end
+      foreach (values[position]) begin
+        for (longint cycle = read.first; cycle <= read.last; cycle++) begin
+          if (value_in(values[position], cycle) == value) begin
+            add_unique(matching, values[position]);
+          end
+        end
+      end
+      if (matching.size() == 0) begin
+        return 0;
+      end
+      values = matching;
+      return 1;
+    endfunction
+  endclass
+
   // SCAN ENGINE AND RING
   class rxe_engine;
     rxe_contents contents;
@@ -294,6 +441,11 @@
     bit [15:0] status_care [NODES];
     domain_mode_t core_mode;
     domain_mode_t ring_mode;
+    rxe_count counts [2];
+    rxe_count_read top_read;                    // the count behind the top's read data, if any
+    longint core_step;
+    int access_first;                           // core cycles from a packet's last frame to the first that may perform it
+    int access_reach;                           // and to the last
     string error_text;
     int packets_applied;
     int packets_ignored;
@@ -301,6 +453,15 @@
 
     function new();
       contents = new();
+      counts[COUNT_SEGMENTS] = new();
+      counts[COUNT_VERDICTS] = new();
+      top_read = null;
+      core_step = 0;
+      // The top raises its request at the ring edge after the last frame, four core cycles or
+      // more later, and takes it through a two-flop synchronizer. Sixteen cycles leave over a
+      // ring cycle to spare.
+      access_first = 4;
+      access_reach = 16;
       core_mode = DOMAIN_RUNNING;
       ring_mode = DOMAIN_RUNNING;
       for (int node = 0; node < NODES; node++) begin
@@ -322,6 +483,7 @@
     endfunction
 
     function void ring_reset();
+      top_read = null;
       for (int node = 0; node < NODES; node++) begin
         read_data[node] = '0;
         read_care[node] = '1;
@@ -330,6 +492,30 @@
       end
     endfunction
 
+    // One core edge, with the first beats and the m_axis handshake that it takes. The core
+    // reset clears both counts.
+    function void count_cycle(bit in_reset, int firsts, bit handshake);
+      core_step++;
+      if (in_reset) begin
+        counts[COUNT_SEGMENTS].clear();
+        counts[COUNT_VERDICTS].clear();
+        if (top_read != null && !top_read.finished) begin
+          top_read.finished = 1;
+        end
+      end
+      counts[COUNT_SEGMENTS].advance(in_reset ? 0 : firsts);
+      counts[COUNT_VERDICTS].advance(in_reset ? 0 : int'(handshake));
+      if (top_read != null && !top_read.finished && core_step >= top_read.last) begin
+        counts[top_read.count].finish_read(top_read);
+        read_data[NODE_TOP] = {32'h0, top_read.choices[0]};
+        read_care[NODE_TOP] = top_read.choices.size() == 1 ? '1 : {32'hFFFF_FFFF, 32'h0};
+      end
+    endfunction
+
+    function bit count_settle(rxe_count_read read, bit [31:0] value);
+      return counts[read.count].settle(read, value);
+    endfunction
+
     function void forget_tables();
       contents.forget_clusters();
     endfunction
@@ -411,6 +597,18 @@
       if (node != NODE_TOP) begin
         return;
       end
+      if (address == REGISTER_SEGMENT_COUNT || address == REGISTER_VERDICT_COUNT) begin
+        if (core_mode == DOMAIN_IN_RESET) begin
+          status[node][STATUS_DROPPED] = 1;
+        end else begin
+          counts[address - REGISTER_SEGMENT_COUNT].start_write({16'h0, data}, core_step + access_first, core_step + access_reach,
+                                                                core_mode == DOMAIN_UNCERTAIN);
+          if (core_mode == DOMAIN_UNCERTAIN) begin
+            status_care[node][STATUS_DROPPED] = 0;
+          end
+        end
+        return;
+      end
       if (address == REGISTER_DISPATCH_ENABLE || address == REGISTER_GATE_FORCE) begin
         if (core_mode == DOMAIN_RUNNING) begin
           contents.put(node, SPACE_REGISTERS, address, {60'h0, data[3:0]});
@@ -427,12 +625,15 @@
     function void register_read(int node, int address);
       read_data[node] = '0;
       read_care[node] = '1;
+      if (node == NODE_TOP) begin
+        top_read = null;
+      end
       if (address == REGISTER_STATUS) begin
         read_data[node] = {48'h0, status[node]};
         read_care[node] = {48'hFFFF_FFFF_FFFF, status_care[node]};
         return;
       end
-      if (node != NODE_TOP || address > REGISTER_ACTIVE) begin
+      if (node != NODE_TOP || address > REGISTER_VERDICT_COUNT) begin
         return;
       end
       if (core_mode == DOMAIN_IN_RESET) begin
@@ -444,6 +645,15 @@
         read_care[node] = '0;
         return;
       end
+      if (address == REGISTER_SEGMENT_COUNT || address == REGISTER_VERDICT_COUNT) begin
+        read_care[node] = '0;
+        top_read = new();
+        top_read.count = address - REGISTER_SEGMENT_COUNT;
+        top_read.first = core_step + access_first;
+        top_read.last = core_step + access_reach;
+        top_read.finished = 0;
+        return;
+      end
       read_data[node] = contents.get(node, SPACE_REGISTERS, address);
       read_care[node] = contents.known_bits(node, SPACE_REGISTERS, address);
     endfunction
