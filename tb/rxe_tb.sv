// Self-checking testbench of the Rothesay-RXE top at its ports.
`timescale 1ns / 1ps

module rxe_tb;
  import rxe_model::*;
  import rxe_stimulus::*;

  // CLOCKS AND RESETS
  real clock_period = 8.333;
  localparam real RING_PERIOD = 40.0;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
  end

  always #(clock_period / 2.0) clk = ~clk;

  // The ring clock starts off phase so that its edges never meet the core clock's.
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // PORTS
  logic s_tvalid [2];
  logic s_tready [2];
  logic [31:0] s_tdata [2];
  logic [3:0] s_tkeep [2];
  logic s_tlast [2];
  logic [51:0] s_tuser [2];
  logic m_tvalid;
  logic m_tready;
  logic [31:0] m_tdata;
  logic [51:0] m_tuser;
  logic m_tlast;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

  initial begin
    for (int port = 0; port < 2; port++) begin
      s_tvalid[port] = 0;
      s_tdata[port] = '0;
      s_tkeep[port] = '0;
      s_tlast[port] = 0;
      s_tuser[port] = '0;
    end
    m_tready = 1;
    ring_in_valid = 0;
    ring_in_data = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    mbist_en = 0;
  end

  // DESIGN
  rxe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s0_axis_tvalid(s_tvalid[0]),
    .s0_axis_tready(s_tready[0]),
    .s0_axis_tdata(s_tdata[0]),
    .s0_axis_tkeep(s_tkeep[0]),
    .s0_axis_tlast(s_tlast[0]),
    .s0_axis_tuser(s_tuser[0]),
    .s1_axis_tvalid(s_tvalid[1]),
    .s1_axis_tready(s_tready[1]),
    .s1_axis_tdata(s_tdata[1]),
    .s1_axis_tkeep(s_tkeep[1]),
    .s1_axis_tlast(s_tlast[1]),
    .s1_axis_tuser(s_tuser[1]),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tready(m_tready),
    .m_axis_tdata(m_tdata),
    .m_axis_tuser(m_tuser),
    .m_axis_tlast(m_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  rxe_random random;
  rxe_engine engine = new();
  rxe_rules rules;
  rxe_flow flows[$];

  longint cycle = 0;
  longint ring_cycle = 0;
  int errors = 0;
  bit core_checks = 0;
  bit ring_checks = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
    end
    if (errors == 50) begin
      $display("errors %0d, cycles %0d", errors, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish();
    if (errors == 0 && engine.uncertain_accesses > 0) begin
      errors++;
      $display("ERROR: %0d ring accesses left open by a reset were never read back", engine.uncertain_accesses);
    end
    $display("errors %0d, cycles %0d", errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // INGRESS DRIVERS
  rxe_segment port_queue [2][$];
  rxe_segment port_current [2];
  int port_offset [2] = '{0, 0};
  int port_gap [2] = '{0, 0};
  int ingress_flow [2] = '{0, 0};
  bit ingress_pause [2] = '{0, 0};
  bit keep_through_reset = 0;
  int gap_percent = 0;
  bit gap_port [2] = '{1, 1};
  int gap_length = 0;
  int between_gap = 0;

  task automatic ingress_step(int port);
    bit [31:0] data;
    bit [3:0] keep;
    rxe_segment segment;
    int count;

    if (!rst_n && !keep_through_reset) begin
      s_tvalid[port] <= 0;
      port_current[port] = null;
      port_gap[port] = 0;
      return;
    end

    if (s_tvalid[port] && s_tready[port] && rst_n) begin
      port_offset[port] += 4;
      if (port_offset[port] >= port_current[port].payload.size()) begin
        port_current[port] = null;
        port_gap[port] = between_gap > 0 ? random.range(0, between_gap) : 0;
      end else if (gap_percent > 0 && gap_port[port] && random.chance(gap_percent)) begin
        port_gap[port] = random.range(1, gap_length);
      end
    end else if (s_tvalid[port]) begin
      return;
    end

    if (port_gap[port] > 0) begin
      port_gap[port]--;
      s_tvalid[port] <= 0;
      return;
    end
    if (port_current[port] == null) begin
      if (port_queue[port].size() == 0 || ingress_pause[port]) begin
        s_tvalid[port] <= 0;
        return;
      end
      port_current[port] = port_queue[port].pop_front();
      port_offset[port] = 0;
    end

    segment = port_current[port];
    count = segment.payload.size() - port_offset[port];
    if (count > 4) begin
      count = 4;
    end
    data = 32'(random.next());
    keep = '0;
    for (int lane = 0; lane < count; lane++) begin
      data[8 * lane +: 8] = segment.payload[port_offset[port] + lane];
      keep[lane] = 1;
    end
    s_tvalid[port] <= 1;
    s_tdata[port] <= data;
    s_tkeep[port] <= keep;
    s_tlast[port] <= port_offset[port] + 4 >= segment.payload.size();
    s_tuser[port] <= port_offset[port] == 0 ? segment.flow_context : 52'(random.next());
    ingress_flow[port] <= segment.flow;
  endtask

  always @(posedge clk) begin
    ingress_step(0);
  end

  always @(posedge clk) begin
    ingress_step(1);
  end

  // TRAFFIC
  bit traffic_on = 0;
  int traffic_flows = 32;
  int length_min = 16;
  int length_max = SEGMENT_BYTES;
  int short_percent = 0;
  int long_percent = 0;
  int long_length = 0;
  int outstanding_limit = 0;
  int segments_target = 0;
  bit port_enable [2] = '{1, 1};
  int issued = 0;
  int released = 0;
  int outstanding [2] = '{0, 0};
  int next_flow = 0;
  int length_count [int];

  function automatic rxe_flow take_flow();
    for (int step = 0; step < traffic_flows; step++) begin
      int number;
      number = (next_flow + step) % traffic_flows;
      if (!flows[number].in_flight) begin
        next_flow = number + 1;
        return flows[number];
      end
    end
    return null;
  endfunction

  task automatic send_segment(int port, rxe_flow flow, int length);
    rxe_segment segment;
    segment = new();
    segment.flow = flow.number;
    segment.flow_context = flow.flow_context;
    rules.draw_payload(length, segment.payload);
    flow.in_flight = 1;
    flow.segments++;
    outstanding[port]++;
    issued++;
    if (length_count.exists(length)) begin
      length_count[length]++;
    end else begin
      length_count[length] = 1;
    end
    port_queue[port].push_back(segment);
  endtask

  always @(posedge clk) begin
    if (traffic_on && rst_n && !mbist_en) begin
      for (int port = 0; port < 2; port++) begin
        if (port_enable[port] && port_queue[port].size() == 0
            && (outstanding_limit == 0 || outstanding[port] < outstanding_limit)
            && (segments_target == 0 || issued < segments_target)) begin
          rxe_flow flow;
          flow = take_flow();
          if (flow != null) begin
            if (short_percent > 0 && random.chance(short_percent)) begin
              send_segment(port, flow, random.range(1, 4));
            end else if (long_percent > 0 && random.chance(long_percent)) begin
              send_segment(port, flow, long_length);
            end else begin
              send_segment(port, flow, random.range(length_min, length_max));
            end
          end
        end
      end
    end
  end

  // CORE MONITOR
  rxe_order order = new();
  rxe_entry open_entry [2];
  int core_edges = 0;
  longint first_accept_edge [2];
  longint first_accept_cycle [2];
  longint last_handshake_cycle [2];
  bit egress_stalled = 0;
  logic [31:0] stalled_data;
  logic [51:0] stalled_user;
  longint transitions = 0;
  longint guards_fired = 0;
  longint release_cycle[$];
  int release_bytes[$];
  longint latency_worst = 0;
  longint last_latency = 0;

  task automatic flush_core();
    order.clear();
    open_entry[0] = null;
    open_entry[1] = null;
    port_queue[0].delete();
    port_queue[1].delete();
    foreach (flows[number]) begin
      if (flows[number].in_flight) begin
        flows[number].in_flight = 0;
        issued--;
      end
    end
    outstanding[0] = 0;
    outstanding[1] = 0;
    egress_stalled = 0;
  endtask

  task automatic take_beat(int port);
    rxe_entry entry;
    int count;

    if (open_entry[port] == null) begin
      entry = order.allocate(port, ingress_flow[port], s_tuser[port], cycle);
      open_entry[port] = entry;
      first_accept_edge[port] = core_edges;
      first_accept_cycle[port] = cycle;
    end
    entry = open_entry[port];

    count = 0;
    while (count < 4 && s_tkeep[port][count]) begin
      entry.payload.push_back(s_tdata[port][8 * count +: 8]);
      count++;
    end
    last_handshake_cycle[port] = cycle;

    if (s_tlast[port]) begin
      entry.verdict = new();
      if (!engine.scan(entry.flow_context, entry.payload, entry.verdict)) begin
        fail(engine.error_text);
      end
      entry.complete = 1;
      entry.last_cycle = cycle;
      last_tlast_cycle = cycle;
      transitions += entry.verdict.transitions;
      guards_fired += entry.verdict.guards_fired;
      open_entry[port] = null;
    end
  endtask

  task automatic take_verdict();
    rxe_entry entry;

    entry = order.release_head();
    if (entry == null) begin
      fail($sformatf("verdict with no segment: m_axis_tdata %h", m_tdata));
      return;
    end
    if (!entry.complete) begin
      fail($sformatf("verdict of flow %0d released before its segment's last beat", entry.flow));
      return;
    end
    if (m_tdata !== entry.verdict.data || m_tuser !== entry.verdict.flow_context || m_tlast !== 1'b1) begin
      fail($sformatf("flow %0d port %0d, %0d bytes from context %h: m_axis_tdata %h tuser %h tlast %b, expected %h %h 1",
                     entry.flow, entry.port, entry.payload.size(), entry.flow_context, m_tdata, m_tuser, m_tlast,
                     entry.verdict.data, entry.verdict.flow_context));
    end
    if (entry.valid_cycle == 0) begin
      entry.valid_cycle = cycle;
    end
    last_latency = entry.valid_cycle - entry.last_cycle - 1;
    flows[entry.flow].flow_context = entry.verdict.flow_context;
    flows[entry.flow].in_flight = 0;
    outstanding[entry.port]--;
    released++;
    release_cycle.push_back(cycle);
    release_bytes.push_back(entry.payload.size());
  endtask

  bit core_flushed = 0;
  int mbist_edges = 0;
  bit bist_quiet = 0;                           // mbist_done and mbist_fail must stay 0
  bit bist_ended = 0;                           // mbist_done was 1 before mbist_en fell
  int reopen_edges = 0;                         // edges left in which TREADY must stay 0
  int reopen_closed = 0;
  longint last_tlast_cycle = 0;
  bit bist_failing = 0;                         // a macro fault is applied, so done needs fail

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges = 0;
      if (core_checks) begin
        if (s_tready[0] || s_tready[1] || m_tvalid) begin
          fail($sformatf("core reset asserted: s0_axis_tready %b s1_axis_tready %b m_axis_tvalid %b", s_tready[0], s_tready[1], m_tvalid));
        end
      end
      if (!core_flushed) begin
        flush_core();
      end
      core_flushed = 1;
    end else begin
      core_flushed = 0;
      core_edges++;
      if (core_checks) begin
        if (core_edges <= 3 && (s_tready[0] || s_tready[1] || m_tvalid)) begin
          fail($sformatf("edge %0d after core reset release: s0_axis_tready %b s1_axis_tready %b m_axis_tvalid %b",
                         core_edges, s_tready[0], s_tready[1], m_tvalid));
        end
        // After mbist_en falls the ports reopen only once every cluster has released its
        // macros: a first beat may be taken from edge F+5 after a pass that ended and from F+7
        // after one that was stopped, F being the first edge that samples mbist_en low.
        if (!mbist_en && mbist_edges > 0) begin
          reopen_closed = bist_ended ? 5 : 7;
          reopen_edges = reopen_closed;
        end
        if (reopen_edges > 0) begin
          if (s_tready[0] || s_tready[1]) begin
            fail($sformatf("edge F+%0d after mbist_en fell with the pass %0s: s0_axis_tready %b s1_axis_tready %b",
                           reopen_closed - reopen_edges, reopen_closed == 5 ? "ended" : "stopped", s_tready[0], s_tready[1]));
          end
          reopen_edges--;
        end
        bist_ended = mbist_en && mbist_done;

        // TREADY is 0 from edge E on, E being the first edge that samples mbist_en high, except
        // at a port inside a segment, which keeps its TREADY until its TLAST beat is taken.
        mbist_edges = mbist_en ? mbist_edges + 1 : 0;
        for (int port = 0; port < 2; port++) begin
          if (mbist_edges >= 2 && open_entry[port] == null && s_tready[port]) begin
            fail($sformatf("edge E+%0d after mbist_en rose: s%0d_axis_tready 1 outside a segment", mbist_edges - 1, port));
          end
        end
        if (bist_quiet && (mbist_done || mbist_fail)) begin
          fail($sformatf("mbist_done %b mbist_fail %b, no pass may end", mbist_done, mbist_fail));
        end
        if (bist_failing && mbist_done && !mbist_fail) begin
          fail("mbist_done without mbist_fail in a pass over a faulty macro");
        end
        if (egress_stalled && (!m_tvalid || m_tdata !== stalled_data || m_tuser !== stalled_user)) begin
          fail($sformatf("m_axis changed before TREADY: tvalid %b tdata %h tuser %h, held %h %h", m_tvalid, m_tdata, m_tuser,
                         stalled_data, stalled_user));
        end
        for (int port = 0; port < 2; port++) begin
          if (s_tvalid[port] && s_tready[port]) begin
            take_beat(port);
          end
        end
        if (m_tvalid && order.size() > 0 && order.head().valid_cycle == 0) begin
          order.head().valid_cycle = cycle;
        end
        if (m_tvalid && m_tready) begin
          take_verdict();
        end
        egress_stalled = m_tvalid && !m_tready;
        stalled_data = m_tdata;
        stalled_user = m_tuser;
      end
    end
  end

  // RING DRIVER
  rxe_packet ring_queue[$];
  rxe_packet ring_current;
  int ring_position = 0;
  int ring_identifier = 0;
  int ring_release_edges = 0;
  longint last_header [8];
  bit ring_pause = 0;
  int ring_started = 0;
  realtime ring_header_time = 0;
  int ring_in_packet;
  bit ring_in_may_ignore;

  function automatic bit ring_spacing_met(rxe_packet packet);
    int node;
    node = packet.frames[0][15:13];
    if (node == NODE_BROADCAST) begin
      for (int target = 0; target < CLUSTERS; target++) begin
        if (ring_cycle - last_header[target] < packet.spacing) begin
          return 0;
        end
      end
      return 1;
    end
    return ring_cycle - last_header[node] >= packet.spacing;
  endfunction

  // Frames offered before the synchronized release are lost, so the ring input carries noise
  // through reset and the first two edges after it. The headers name node 5, which no node takes.
  task automatic drive_noise();
    ring_in_valid <= 1;
    ring_in_data <= {3'd5, 13'(ring_cycle * 40503)};
  endtask

  bit ring_manual = 0;                          // a test drives ring_in itself

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_manual) begin
    end else if (!ring_rst_n) begin
      ring_release_edges = 0;
      ring_current = null;
      drive_noise();
    end else begin
      ring_release_edges++;
      if (ring_release_edges < 2) begin
        drive_noise();
      end else if (ring_current != null && ring_position < ring_current.frames.size()) begin
        ring_in_valid <= 1;
        ring_in_data <= ring_current.frames[ring_position];
        ring_position++;
      end else if (ring_current != null) begin
        ring_in_valid <= 0;
        ring_current = null;
      end else if (ring_queue.size() > 0 && !ring_pause && ring_release_edges >= 3 && ring_spacing_met(ring_queue[0])) begin
        int node;
        ring_current = ring_queue.pop_front();
        node = ring_current.frames[0][15:13];
        if (node == NODE_BROADCAST) begin
          for (int target = 0; target < CLUSTERS; target++) begin
            last_header[target] = ring_cycle;
          end
        end else begin
          last_header[node] = ring_cycle;
        end
        ring_in_valid <= 1;
        ring_in_data <= ring_current.frames[0];
        ring_in_packet <= ring_current.identifier;
        ring_in_may_ignore <= ring_current.may_ignore;
        ring_position = 1;
        ring_started++;
        ring_header_time = $realtime;
      end else begin
        ring_in_valid <= 0;
      end
    end
  end

  // RING MONITOR
  // Every frame is compared RING_LATENCY ring cycles after it entered. Fetch frames carry the
  // read data that the model expects, on the bits it knows.
  localparam int HISTORY = 64;
  logic history_valid [HISTORY];
  logic [15:0] history_data [HISTORY];
  logic [15:0] history_care [HISTORY];
  int history_packet [HISTORY];
  int history_frame [HISTORY];
  longint monitor_cycle = 0;
  bit [15:0] packet_frames[$];
  int packet_slots[$];
  int packet_identifier;
  bit packet_may_ignore;
  bit packet_done;
  bit [63:0] fetch_value [int];
  bit fetch_done [int];
  bit fetch_filled [int];

  initial begin
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_valid[slot] = 0;
    end
  end

  bit ring_trace = 0;

  task automatic complete_packet();
    bit [63:0] fill;
    bit [63:0] fill_care;
    int node;
    node = packet_frames[0][15:13];
    if (ring_trace) begin
      $display("ring packet %0d at cycle %0d: %p", packet_identifier, cycle, packet_frames);
    end
    if (packet_may_ignore) begin
      domain_mode_t mode;
      mode = engine.ring_mode;
      engine.ring_mode = DOMAIN_UNCERTAIN;
      engine.status_care[node][STATUS_OVERRUN] = 0;
      void'(engine.apply_packet(packet_frames, fill, fill_care));
      engine.ring_mode = mode;
    end else if (engine.apply_packet(packet_frames, fill, fill_care)) begin
      for (int frame = 1; frame <= 4; frame++) begin
        int slot;
        slot = packet_slots[frame];
        history_data[slot] = fill[16 * (frame - 1) +: 16];
        history_care[slot] = fill_care[16 * (frame - 1) +: 16];
      end
      fetch_filled[packet_identifier] = 1;
    end
    packet_done = 1;
  endtask

  // The synchronizer releases the ring on the second edge after ring_rst_n rises, and the first
  // frame is taken on the third.
  int monitor_release = 0;

  always @(posedge ring_clk) begin
    int slot;
    int past;
    bit accepted;
    monitor_cycle++;
    slot = int'(monitor_cycle % HISTORY);
    monitor_release = ring_rst_n ? monitor_release + 1 : 0;
    accepted = monitor_release >= 3 && ring_in_valid;

    if (!ring_rst_n) begin
      for (int entry = 0; entry < HISTORY; entry++) begin
        history_valid[entry] = 0;
      end
      packet_frames.delete();
      packet_slots.delete();
    end

    // output side
    past = int'((monitor_cycle - RING_LATENCY) % HISTORY);
    if (ring_checks && monitor_cycle > RING_LATENCY) begin
      if (ring_out_valid !== history_valid[past]) begin
        fail($sformatf("ring_out_valid %b, expected %b (frame %h entered %0d ring cycles before)", ring_out_valid,
                       history_valid[past], history_data[past], RING_LATENCY));
      end else if (ring_out_valid && ((ring_out_data ^ history_data[past]) & history_care[past]) != 0) begin
        fail($sformatf("ring_out_data %h, expected %h on bits %h (packet %0d frame %0d)", ring_out_data, history_data[past],
                       history_care[past], history_packet[past], history_frame[past]));
      end
      if (ring_out_valid && history_valid[past] && history_frame[past] >= 1 && fetch_filled.exists(history_packet[past])) begin
        fetch_value[history_packet[past]][16 * (history_frame[past] - 1) +: 16] = ring_out_data;
        if (history_frame[past] == 4) begin
          fetch_done[history_packet[past]] = 1;
        end
      end
    end

    // input side
    history_valid[slot] = accepted;
    history_data[slot] = ring_in_data;
    history_care[slot] = 16'hFFFF;
    history_frame[slot] = -1;
    if (accepted) begin
      if (packet_frames.size() == 0) begin
        packet_identifier = ring_in_packet;
        packet_may_ignore = ring_in_may_ignore;
        packet_done = 0;
      end
      history_packet[slot] = packet_identifier;
      history_frame[slot] = packet_frames.size();
      packet_frames.push_back(ring_in_data);
      packet_slots.push_back(slot);
      if (!packet_done && packet_body(packet_frames[0]) + 1 == packet_frames.size()) begin
        complete_packet();
      end
    end else if (ring_rst_n && packet_frames.size() > 0) begin
      if (!packet_done) begin
        engine.packets_ignored++;
      end
      packet_frames.delete();
      packet_slots.delete();
    end
  end

  // RING TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_send(bit [15:0] frames[$], output int identifier, input int spacing = RING_SPACING,
                           input bit may_ignore = 0);
    rxe_packet packet;
    packet = new();
    packet.frames = frames;
    packet.spacing = spacing;
    packet.may_ignore = may_ignore;
    ring_identifier++;
    packet.identifier = ring_identifier;
    identifier = ring_identifier;
    ring_queue.push_back(packet);
  endtask

  task automatic ring_write(int node, int space, int address, bit [63:0] data);
    bit [15:0] frames[$];
    int identifier;
    int body;
    frames.push_back(make_header(node, 1, space, address));
    body = space >= SPACE_TABLE ? 4 : 1;
    for (int frame = 0; frame < body; frame++) begin
      frames.push_back(data[16 * frame +: 16]);
    end
    ring_send(frames, identifier);
  endtask

  task automatic ring_settle();
    while (ring_queue.size() > 0 || ring_current != null) begin
      @(posedge ring_clk);
    end
    wait_ring(RING_LATENCY + RING_SPACING);
  endtask

  task automatic ring_fetch(int node, output bit [63:0] value, output bit [63:0] care);
    bit [15:0] frames[$];
    int identifier;
    int limit;
    frames.push_back(make_header(node, 0, SPACE_FETCH, 0));
    for (int frame = 0; frame < 4; frame++) begin
      frames.push_back(16'(random.next()));
    end
    ring_send(frames, identifier, FETCH_DELAY);
    limit = 0;
    while (!fetch_done.exists(identifier) && limit < 2000) begin
      @(posedge ring_clk);
      limit++;
    end
    if (!fetch_done.exists(identifier)) begin
      fail($sformatf("fetch from node %0d never returned", node));
      value = '0;
      care = '0;
      return;
    end
    value = fetch_value[identifier];
    care = engine.read_care[node];
  endtask

  task automatic ring_read(int node, int space, int address, output bit [63:0] value, output bit [63:0] care);
    bit [15:0] frames[$];
    int identifier;
    frames.push_back(make_header(node, 0, space, address));
    ring_send(frames, identifier);
    ring_fetch(node, value, care);
  endtask

  task automatic read_register(int node, int address, output bit [63:0] value);
    bit [63:0] care;
    ring_read(node, SPACE_REGISTERS, address, value, care);
  endtask

  task automatic expect_register(int node, int address, bit [15:0] expected, bit [15:0] mask, string what);
    bit [63:0] value;
    read_register(node, address, value);
    if (((value[15:0] ^ expected) & mask) != 0 || value[63:16] != 0) begin
      fail($sformatf("%s: node %0d register %0d reads %h, expected %h on bits %h", what, node, address, value, expected, mask));
    end
  endtask

  // Reads back a location that a reset left open and settles the model on the value read.
  task automatic settle_location(int node, int space, int address, output bit performed);
    bit [63:0] value;
    bit [63:0] care;
    bit [63:0] written;
    ring_read(node, space, address, value, care);
    written = engine.contents.candidates[rxe_contents::key(node, space, address)][$];
    performed = value == written;
    if (!engine.contents.settle(node, space, address, value)) begin
      fail($sformatf("node %0d space %0d entry %0d reads %h, neither its old value nor the value written", node, space, address, value));
    end
    engine.uncertain_accesses--;
  endtask

  // RULES
  task automatic load_rules();
    foreach (rules.alphabet[position]) begin
      ring_write(NODE_BROADCAST, SPACE_CLASS, rules.alphabet[position], {48'h0, rules.class_entry[rules.alphabet[position]]});
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int state = 0; state < rules.states; state++) begin
        for (int class_index = 0; class_index < rules.classes; class_index++) begin
          ring_write(NODE_BROADCAST, SPACE_TABLE + group, state * 16 + class_index, rules.table_entry[group][state * 16 + class_index]);
        end
      end
    end
    ring_settle();
  endtask

  // Reads entries the traffic reaches, in every cluster, with one broadcast read each.
  task automatic read_back_rules(int count);
    bit [63:0] value;
    bit [63:0] care;
    for (int sample = 0; sample < count; sample++) begin
      int space;
      int address;
      bit [15:0] frames[$];
      int identifier;
      space = SPACE_TABLE + random.range(0, GROUPS - 1);
      address = random.range(0, rules.states - 1) * 16 + random.range(0, rules.classes - 1);
      if (sample % 4 == 3) begin
        space = SPACE_CLASS;
        address = rules.alphabet[random.range(0, rules.alphabet.size() - 1)];
      end
      frames.push_back(make_header(NODE_BROADCAST, 0, space, address));
      ring_send(frames, identifier);
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        ring_fetch(cluster, value, care);
        if (care != '1) begin
          fail($sformatf("read-back of space %0d entry %0d in cluster %0d: model does not know it", space, address, cluster));
        end
      end
    end
  endtask

  // TRAFFIC CONTROL
  task automatic wait_traffic_done(int limit);
    int waited;
    waited = 0;
    while ((issued < segments_target || released < issued) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (released < issued || issued < segments_target) begin
      fail($sformatf("traffic stalled: %0d segments issued, %0d verdicts, %0d expected in order", issued, released, order.size()));
    end
  endtask

  task automatic wait_gates_closed(int attempts, output bit [63:0] active);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_register(NODE_TOP, REGISTER_ACTIVE, active);
      if (active[9:0] == 0) begin
        return;
      end
    end
    fail($sformatf("ACTIVE reads %h with no traffic", active));
  endtask

  // A run may take several tests in turn, so each test starts from the settings and counts that
  // the bench declares.
  task automatic clear_bench();
    traffic_on = 0;
    traffic_flows = 32;
    length_min = 16;
    length_max = SEGMENT_BYTES;
    short_percent = 0;
    long_percent = 0;
    long_length = 0;
    outstanding_limit = 0;
    segments_target = 0;
    port_enable = '{1, 1};
    issued = 0;
    released = 0;
    outstanding = '{0, 0};
    next_flow = 0;
    length_count.delete();
    keep_through_reset = 0;
    gap_percent = 0;
    gap_port = '{1, 1};
    gap_length = 0;
    between_gap = 0;
    port_queue[0].delete();
    port_queue[1].delete();
    release_cycle.delete();
    release_bytes.delete();
    transitions = 0;
    guards_fired = 0;
    flows.delete();
    ring_pause = 0;
    m_tready = 1;
    mbist_en = 0;
    bist_quiet = 0;
    bist_failing = 0;
  endtask

  // Segments queued at a port but not yet begun go back to their flows.
  task automatic withdraw_queued();
    rxe_segment segment;
    for (int port = 0; port < 2; port++) begin
      while (port_queue[port].size() > 0) begin
        segment = port_queue[port].pop_back();
        flows[segment.flow].in_flight = 0;
        flows[segment.flow].segments--;
        outstanding[port]--;
        issued--;
        length_count[segment.payload.size()]--;
      end
    end
  endtask

  task automatic start(int state_count, int class_count, int letters);
    clear_bench();
    random = new(seed);
    engine = new();
    order = new();
    rules = new(random, state_count, class_count, letters);
    for (int number = 0; number < 64; number++) begin
      rxe_flow flow;
      flow = new();
      flow.number = number;
      flow.flow_context = rules.draw_context();
      flow.in_flight = 0;
      flow.segments = 0;
      flows.push_back(flow);
    end
    for (int node = 0; node < 8; node++) begin
      last_header[node] = -100;
    end
    ingress_pause[0] = 0;
    ingress_pause[1] = 0;

    #1;
    rst_n = 0;
    ring_rst_n = 0;
    wait_ring(3);
    engine.ring_reset();
    core_checks = 1;
    ring_checks = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ring(4);
  endtask

  // The rate is the least-squares slope of bytes released against time over the window. Verdicts
  // leave in bursts behind long segments, so a ratio of two release events would lean on where
  // the window happens to start and end.
  task automatic measure_rate(int warm, output real rate, output longint from_cycle, output longint to_cycle);
    longint bytes;
    int first;
    int last;
    int count;
    real mean_cycle;
    real mean_bytes;
    real covariance;
    real variance;
    real total;
    real peak;
    rate = 0.0;
    from_cycle = 0;
    to_cycle = 0;
    if (release_cycle.size() < 2 * warm + 2) begin
      fail($sformatf("too few verdicts (%0d) for a steady-state window", release_cycle.size()));
      return;
    end
    first = warm;
    last = release_cycle.size() - 1 - warm;
    count = last - first + 1;

    bytes = 0;
    mean_cycle = 0.0;
    mean_bytes = 0.0;
    for (int index = first; index <= last; index++) begin
      bytes += release_bytes[index];
      mean_cycle += real'(release_cycle[index]);
      mean_bytes += real'(bytes);
    end
    mean_cycle = mean_cycle / count;
    mean_bytes = mean_bytes / count;

    total = 0.0;
    covariance = 0.0;
    variance = 0.0;
    for (int index = first; index <= last; index++) begin
      total += real'(release_bytes[index]);
      covariance += (real'(release_cycle[index]) - mean_cycle) * (total - mean_bytes);
      variance += (real'(release_cycle[index]) - mean_cycle) * (real'(release_cycle[index]) - mean_cycle);
    end
    rate = covariance / variance * 8.0 / clock_period;
    peak = 4.0 * 8.0 / clock_period;
    from_cycle = release_cycle[first];
    to_cycle = release_cycle[last];

    $display("window: verdicts %0d to %0d of %0d (the first and last %0d left out as fill and drain), cycles %0d to %0d, %0d bytes",
             first, last, release_cycle.size(), warm, from_cycle, to_cycle, bytes);
    $display("rate: slope of bytes released against time over the window, %0.3f bytes a cycle of the 4 that four clusters scan",
             covariance / variance);
    if (rate > peak * 1.001) begin
      fail($sformatf("scan rate %0.4f Gb/s above the %0.4f Gb/s that four bytes a cycle give", rate, peak));
    end
  endtask

  task automatic report_throughput(int warm);
    real rate;
    longint from_cycle;
    longint to_cycle;
    measure_rate(warm, rate, from_cycle, to_cycle);
    if (to_cycle == 0) begin
      return;
    end
    $display("FIGURE %s_from_ns %0.1f", test_name, real'(from_cycle) * clock_period);
    $display("FIGURE %s_to_ns %0.1f", test_name, real'(to_cycle) * clock_period);
    $display("FIGURE scan_gbps %0.4f", rate);
  endtask

  // Prints the rate as FIGURE NAME and fails below the floor.
  task automatic report_rate(string figure, int warm, real floor_gbps);
    real rate;
    longint from_cycle;
    longint to_cycle;
    measure_rate(warm, rate, from_cycle, to_cycle);
    if (to_cycle == 0) begin
      return;
    end
    $display("FIGURE %s %0.4f", figure, rate);
    if (rate < floor_gbps) begin
      fail($sformatf("%s: %0.4f Gb/s over the steady window, below %0.3f Gb/s", figure, rate, floor_gbps));
    end
  endtask

  task automatic report_mix();
    int bucket [int];
    $display("flows %0d, segments %0d, guards fired on %0d of %0d transitions (%0.1f%%)", traffic_flows, released, guards_fired,
             transitions, transitions == 0 ? 0.0 : 100.0 * real'(guards_fired) / real'(transitions));
    foreach (length_count[length]) begin
      int low;
      low = (length / 4) * 4;
      if (bucket.exists(low)) begin
        bucket[low] += length_count[length];
      end else begin
        bucket[low] = length_count[length];
      end
    end
    foreach (bucket[low]) begin
      $display("segment mix: %0d to %0d bytes: %0d", low, low + 3, bucket[low]);
    end
  endtask

  // TESTS
  task automatic test_workload();
    int target;
    start(4, 4, 16);
    load_rules();
    traffic_flows = 40;
    length_min = 16;
    length_max = SEGMENT_BYTES;
    target = 4000;
    void'($value$plusargs("segments=%d", target));
    segments_target = target;
    traffic_on = 1;
    wait_traffic_done(40 * target);
    report_mix();
    report_throughput(128);
    $display("FIGURE cycles %0d", release_cycle[release_cycle.size() - 1] - release_cycle[0]);
    if (guards_fired * 4 < transitions) begin
      fail("guards fired on less than a quarter of the transitions");
    end
  endtask

  // Cluster 0 alone takes segments, with enough flows that both of its contexts always hold a
  // queued segment, so it scans at its line rate while the other clusters stay gated.
  task automatic test_one_busy();
    bit [63:0] active;
    int busy_reads;
    real rate;
    real line_rate;
    longint from_cycle;
    longint to_cycle;
    start(4, 4, 16);
    load_rules();
    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'h1);
    ring_settle();
    wait_gates_closed(20, active);
    traffic_flows = 16;
    length_min = 16;
    length_max = SEGMENT_BYTES;
    segments_target = 480;
    traffic_on = 1;
    busy_reads = 0;
    while (issued < segments_target) begin
      read_register(NODE_TOP, REGISTER_ACTIVE, active);
      if (active[3:1] != 0) begin
        fail($sformatf("one cluster busy: ACTIVE reads %h, clusters other than 0 have their gates open", active));
      end
      if (active[0]) begin
        busy_reads++;
      end
    end
    wait_traffic_done(40000);
    if (busy_reads == 0) begin
      fail("one cluster busy: ACTIVE never showed cluster 0 working");
    end
    $display("one cluster busy: %0d segments, cluster 0 seen working in %0d reads of ACTIVE", released, busy_reads);

    measure_rate(32, rate, from_cycle, to_cycle);
    if (to_cycle == 0) begin
      return;
    end
    line_rate = 8.0 / clock_period;
    $display("FIGURE one_busy_from_ns %0.1f", real'(from_cycle) * clock_period);
    $display("FIGURE one_busy_to_ns %0.1f", real'(to_cycle) * clock_period);
    $display("FIGURE one_busy_gbps %0.4f", rate);
    if (rate < 0.9 * line_rate) begin
      fail($sformatf("one cluster busy: cluster 0 scans %0.4f Gb/s, below 0.9 of its %0.4f Gb/s line rate", rate, line_rate));
    end
  endtask

  task automatic test_idle();
    bit [63:0] active;
    start(4, 4, 16);
    wait_cycles(40);
    $display("FIGURE idle_from_ns %0.1f", $realtime);
    for (int attempt = 0; attempt < 24; attempt++) begin
      read_register(NODE_TOP, REGISTER_ACTIVE, active);
      if (active[9:0] != 0) begin
        fail($sformatf("idle: ACTIVE reads %h", active));
      end
      wait_ring(16);
    end
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    if (released != 0) begin
      fail("idle: a verdict left with no traffic");
    end
  endtask

  task automatic test_core_reset();
    bit [63:0] value;
    bit [63:0] care;
    bit [63:0] written [$];
    int nodes[$];
    int spaces[$];
    int addresses[$];
    int started;
    bit performed;
    bit [15:0] frames[$];
    int identifier;

    start(4, 4, 16);
    load_rules();
    traffic_flows = 24;
    segments_target = 700;
    traffic_on = 1;
    wait_cycles(1200);

    // writes cut by the reset
    for (int access = 0; access < 2; access++) begin
      int space;
      int address;
      rules.unused_location(space, address);
      nodes.push_back(access);
      spaces.push_back(space);
      addresses.push_back(address);
      written.push_back(random.next());
      ring_write(nodes[access], space, address, random.next());
    end
    ring_settle();
    engine.core_mode = DOMAIN_UNCERTAIN;
    started = ring_started;
    foreach (nodes[access]) begin
      ring_write(nodes[access], spaces[access], addresses[access], written[access]);
    end
    while (ring_started < started + 2) begin
      @(posedge ring_clk);
    end
    wait_ring(2);
    @(negedge clk);
    rst_n = 0;
    $display("core reset asserted at cycle %0d with %0d segments in the block", cycle, order.size());
    traffic_on = 0;
    ring_settle();
    engine.core_mode = DOMAIN_IN_RESET;

    // accesses during reset
    ring_write(2, SPACE_TABLE + 1, 31 * 16 + 15, random.next());
    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'h3);
    ring_settle();
    engine.core_mode = DOMAIN_UNCERTAIN;
    wait_ring(4);

    // first beats held through reset
    keep_through_reset = 1;
    for (int port = 0; port < 2; port++) begin
      rxe_flow flow;
      flow = take_flow();
      send_segment(port, flow, 16);
    end
    first_accept_edge[0] = -1;
    first_accept_edge[1] = -1;
    wait_cycles(4);

    // The read goes to cluster 3, which holds no pending access, so that it cannot meet one dropped at release.
    ring_pause = 1;
    frames.push_back(make_header(3, 0, SPACE_TABLE, 0));
    ring_send(frames, identifier);
    @(negedge clk);
    rst_n = 1;
    engine.core_mode = DOMAIN_RUNNING;
    ring_pause = 0;
    ring_fetch(3, value, care);
    if (care != '1 || value != rules.table_entry[0][0]) begin
      fail($sformatf("read in the first ring cycle after core reset: %h, expected %h", value, rules.table_entry[0][0]));
    end
    for (int port = 0; port < 2; port++) begin
      if (first_accept_edge[port] != 4) begin
        fail($sformatf("port %0d: first beat held through core reset accepted at edge %0d after release, expected edge 4", port,
                       first_accept_edge[port]));
      end
    end
    keep_through_reset = 0;
    traffic_on = 1;

    // registers and dropped flags
    expect_register(NODE_TOP, REGISTER_DISPATCH_ENABLE, 16'hF, 16'hFFFF, "DISPATCH_ENABLE after core reset");
    expect_register(NODE_TOP, REGISTER_GATE_FORCE, 16'h0, 16'hFFFF, "GATE_FORCE after core reset");
    expect_register(2, REGISTER_STATUS, 16'h1, 16'h1, "cluster 2 STATUS after an access in core reset");
    expect_register(NODE_TOP, REGISTER_STATUS, 16'h1, 16'h1, "top STATUS after an access in core reset");

    // cut accesses settled
    foreach (nodes[access]) begin
      int first_node;
      int last_node;
      first_node = nodes[access] == NODE_BROADCAST ? 0 : nodes[access];
      last_node = nodes[access] == NODE_BROADCAST ? CLUSTERS - 1 : nodes[access];
      for (int node = first_node; node <= last_node; node++) begin
        if (engine.contents.has_choice(node, spaces[access], addresses[access])) begin
          settle_location(node, spaces[access], addresses[access], performed);
          if (!performed) begin
            expect_register(node, REGISTER_STATUS, 16'h1, 16'h1, "STATUS after an access lost to core reset");
          end
        end
      end
    end
    for (int node = 0; node < NODES; node++) begin
      ring_write(node, SPACE_REGISTERS, REGISTER_STATUS, 64'h3);
      engine.status_care[node][STATUS_DROPPED] = 1;
    end
    ring_settle();
    for (int node = 0; node < NODES; node++) begin
      expect_register(node, REGISTER_STATUS, 16'h0, 16'h3, "STATUS after clearing");
    end

    read_back_rules(6);
    wait_traffic_done(30000);
    $display("core reset: %0d verdicts checked", released);
  endtask

  task automatic test_ring_reset();
    bit [63:0] value;
    bit [63:0] care;
    bit [63:0] written [$];
    int spaces[$];
    int addresses[$];
    int started;
    bit performed;
    bit [15:0] frames[$];
    int identifier;

    start(4, 4, 16);
    load_rules();
    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'h7);
    ring_settle();
    traffic_flows = 24;
    segments_target = 600;
    traffic_on = 1;
    wait_cycles(800);

    // writes cut by the ring reset
    for (int access = 0; access < 3; access++) begin
      int space;
      int address;
      rules.unused_location(space, address);
      spaces.push_back(space);
      addresses.push_back(address);
      written.push_back(random.next());
      ring_write(access, space, address, random.next());
    end
    ring_settle();
    engine.ring_mode = DOMAIN_UNCERTAIN;
    started = ring_started;
    foreach (spaces[access]) begin
      ring_write(access, spaces[access], addresses[access], written[access]);
    end
    while (ring_started < started + 2) begin
      @(posedge ring_clk);
    end
    wait_ring(2);
    @(negedge ring_clk);
    ring_rst_n = 0;
    $display("ring reset asserted at cycle %0d with %0d segments in the block", cycle, order.size());
    ring_queue.delete();
    engine.ring_reset();
    wait_ring(6);

    // first read after release
    frames.push_back(make_header(1, 0, SPACE_TABLE + 2, 16 + 1));
    ring_send(frames, identifier);
    @(negedge ring_clk);
    ring_rst_n = 1;
    engine.ring_mode = DOMAIN_RUNNING;
    ring_fetch(1, value, care);
    if (care != '1 || value != rules.table_entry[2][17]) begin
      fail($sformatf("read in the first ring cycle after ring reset: %h, expected %h", value, rules.table_entry[2][17]));
    end
    ring_fetch(3, value, care);
    if (value != 0) begin
      fail($sformatf("read data register of cluster 3 after ring reset: %h", value));
    end

    for (int node = 0; node < NODES; node++) begin
      expect_register(node, REGISTER_STATUS, 16'h0, 16'h3F3, "STATUS after ring reset");
    end
    expect_register(NODE_TOP, REGISTER_DISPATCH_ENABLE, 16'h7, 16'hFFFF, "DISPATCH_ENABLE across ring reset");

    foreach (spaces[access]) begin
      if (engine.contents.has_choice(access, spaces[access], addresses[access])) begin
        settle_location(access, spaces[access], addresses[access], performed);
        if (performed) begin
          $display("write to cluster %0d cut by ring reset: performed", access);
        end else begin
          $display("write to cluster %0d cut by ring reset: not performed", access);
        end
      end
    end
    read_back_rules(4);
    wait_traffic_done(30000);
    $display("ring reset: %0d verdicts checked", released);
  endtask

  // A STATUS read sent behind a table read that still waits for a write ahead of it. The node took
  // the STATUS read last, so its fetch must return STATUS and not the table entry.
  task automatic test_ring_read_order();
    bit [63:0] value;
    bit [63:0] care;
    bit [15:0] frames[$];
    int identifier;
    int space;
    int address;

    start(4, 4, 16);
    load_rules();

    // running clusters first, then gated ones
    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_GATE_FORCE, 64'hF);
    ring_settle();
    for (int round = 0; round < 24; round++) begin
      int cluster;
      cluster = round % CLUSTERS;
      if (round == 12) begin
        ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_GATE_FORCE, 64'h0);
        ring_settle();
      end
      rules.unused_location(space, address);
      ring_write(cluster, space, address, random.next());
      frames.delete();
      frames.push_back(make_header(cluster, 0, space, address));
      ring_send(frames, identifier);
      frames.delete();
      frames.push_back(make_header(cluster, 0, SPACE_REGISTERS, REGISTER_STATUS));
      ring_send(frames, identifier, RING_SPACING + round % 3);
      ring_fetch(cluster, value, care);
      ring_settle();
    end
  endtask

  task automatic test_ring_access();
    bit [63:0] value;
    bit [63:0] care;
    bit [15:0] frames[$];
    int identifier;
    int space;
    int address;
    int bytes[$];
    bit performed;
    int kept;

    start(4, 4, 16);
    load_rules();

    // broadcast accesses under full load
    // Each access takes the turn of whichever flow owns the cycle in every cluster, and that flow
    // then resumes from its state register instead of the state just computed.
    traffic_flows = 32;
    segments_target = 300;
    traffic_on = 1;
    wait_cycles(300);
    for (int access = 0; access < 24; access++) begin
      frames.delete();
      case (access % 3)
        0: begin
          space = SPACE_TABLE + random.range(0, GROUPS - 1);
          address = random.range(0, rules.states - 1) * 16 + random.range(0, rules.classes - 1);
          frames.push_back(make_header(NODE_BROADCAST, 0, space, address));
        end
        1: begin
          rules.unused_location(space, address);
          frames.push_back(make_header(NODE_BROADCAST, 1, space, address));
          for (int frame = 0; frame < 4; frame++) begin
            frames.push_back(16'(random.next()));
          end
        end
        default: begin
          frames.push_back(make_header(NODE_BROADCAST, 1, SPACE_CLASS, rules.unused_byte()));
          frames.push_back(16'(random.next()));
        end
      endcase
      ring_send(frames, identifier);
    end
    ring_settle();
    if (released + 100 > segments_target) begin
      fail($sformatf("traffic ended before the accesses did: %0d of %0d verdicts", released, segments_target));
    end
    wait_traffic_done(30000);

    traffic_flows = 8;
    outstanding_limit = 2;
    segments_target = issued + 200;

    // loaded entries in every cluster
    read_back_rules(12);

    // one cluster alone
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      rules.unused_location(space, address);
      ring_write(cluster, space, address, random.next());
      ring_read(cluster, space, address, value, care);
      ring_read((cluster + 1) % CLUSTERS, space, address, value, care);
    end
    address = rules.unused_byte();
    ring_write(2, SPACE_CLASS, address, 64'h1234);
    ring_read(2, SPACE_CLASS, address, value, care);

    // top registers
    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'hFFF5);
    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_ACTIVE, 64'hFFFF);
    ring_write(NODE_TOP, SPACE_REGISTERS, 5, 64'hFFFF);
    ring_settle();
    expect_register(NODE_TOP, REGISTER_DISPATCH_ENABLE, 16'h5, 16'hFFFF, "DISPATCH_ENABLE written 0xFFF5");
    expect_register(NODE_TOP, 5, 16'h0, 16'hFFFF, "unlisted top register");
    expect_register(NODE_TOP, 9'h1FF, 16'h0, 16'hFFFF, "unlisted top register");
    expect_register(1, 1, 16'h0, 16'hFFFF, "unlisted cluster register");
    expect_register(3, 9'h100, 16'h0, 16'hFFFF, "unlisted cluster register");

    // the top ignores broadcast
    ring_write(NODE_BROADCAST, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'h2);
    ring_settle();
    expect_register(NODE_TOP, REGISTER_DISPATCH_ENABLE, 16'h5, 16'hFFFF, "DISPATCH_ENABLE after a broadcast write");
    wait_traffic_done(30000);

    // clock gates held open by GATE_FORCE
    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_GATE_FORCE, 64'hA);
    ring_settle();
    wait_ring(2);
    expect_register(NODE_TOP, REGISTER_ACTIVE, 16'hA, 16'h3FF, "ACTIVE with GATE_FORCE 0xA");
    ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_GATE_FORCE, 64'h0);
    ring_settle();
    wait_ring(2);
    expect_register(NODE_TOP, REGISTER_ACTIVE, 16'h0, 16'h3FF, "ACTIVE with GATE_FORCE 0");

    // overrun by a burst
    // Each access crosses two synchronizers each way, so packets one idle cycle apart outrun the
    // one access that a node holds waiting. Which of them are ignored is left open.
    for (int burst = 0; burst < 10; burst++) begin
      frames.delete();
      frames.push_back(make_header(1, 0, SPACE_TABLE, 0));
      ring_send(frames, identifier, 0, 1);
    end
    for (int burst = 0; burst < 6; burst++) begin
      bytes.push_back(rules.unused_byte());
      ring_write(1, SPACE_CLASS, bytes[burst], random.next());
    end
    ring_settle();
    foreach (bytes[burst]) begin
      frames.delete();
      frames.push_back(make_header(1, 1, SPACE_CLASS, bytes[burst]));
      frames.push_back(16'(random.next()));
      ring_send(frames, identifier, 0, 1);
    end
    ring_settle();
    wait_ring(RING_SPACING);
    expect_register(1, REGISTER_STATUS, 16'h2, 16'h2, "cluster 1 STATUS after a burst of packets one idle cycle apart");
    kept = 0;
    foreach (bytes[burst]) begin
      if (engine.contents.has_choice(1, SPACE_CLASS, bytes[burst])) begin
        settle_location(1, SPACE_CLASS, bytes[burst], performed);
        kept += performed;
      end
    end
    $display("burst of %0d class map writes one idle cycle apart: %0d performed", bytes.size(), kept);
    ring_write(1, SPACE_REGISTERS, REGISTER_STATUS, 64'h2);
    ring_settle();
    engine.status_care[1][STATUS_OVERRUN] = 1;
    expect_register(1, REGISTER_STATUS, 16'h0, 16'h3, "cluster 1 STATUS after clearing OVERRUN");

    // malformed packets
    rules.unused_location(space, address);
    frames.delete();
    frames.push_back(make_header(0, 1, space, address));
    frames.push_back(16'hDEAD);
    frames.push_back(16'hBEEF);
    ring_send(frames, identifier);
    frames.delete();
    frames.push_back(make_header(0, 1, SPACE_RESERVED, address));
    for (int frame = 0; frame < 4; frame++) begin
      frames.push_back(16'(random.next()));
    end
    ring_send(frames, identifier);
    frames.delete();
    frames.push_back(make_header(2, 1, SPACE_FETCH, 0));
    for (int frame = 0; frame < 4; frame++) begin
      frames.push_back(16'(random.next()));
    end
    ring_send(frames, identifier);
    frames.delete();
    frames.push_back(make_header(NODE_BROADCAST, 0, SPACE_FETCH, 0));
    for (int frame = 0; frame < 4; frame++) begin
      frames.push_back(16'(random.next()));
    end
    ring_send(frames, identifier);
    ring_settle();
    ring_read(0, space, address, value, care);
    ring_read(0, SPACE_RESERVED, address, value, care);
    if (engine.packets_ignored < 5) begin
      fail($sformatf("only %0d packets were ignored by the model", engine.packets_ignored));
    end
    $display("ring access: %0d packets applied, %0d ignored, %0d verdicts checked", engine.packets_applied, engine.packets_ignored,
             released);
  endtask

  task automatic test_long_segment();
    longint first;
    real rate;
    longint bytes;
    start(4, 4, 16);
    load_rules();
    traffic_flows = 8;
    length_min = PAYLOAD_BYTES + 1;
    length_max = 4 * PAYLOAD_BYTES;
    segments_target = 48;
    traffic_on = 1;
    first = cycle;
    wait_traffic_done(60000);
    bytes = 0;
    foreach (release_bytes[index]) begin
      bytes += release_bytes[index];
    end
    rate = real'(bytes) * 8.0 / (real'(cycle - first) * clock_period);
    $display("long segments: %0d segments of %0d to %0d bytes, %0d bytes in %0d cycles", released, length_min, length_max, bytes,
             cycle - first);
    $display("FIGURE long_segment_gbps %0.3f", rate);
  endtask

  // Every segment is one beat, so the ports and the dispatch pipeline limit the rate rather
  // than the clusters.
  task automatic test_short_segments();
    start(4, 4, 16);
    load_rules();
    traffic_flows = 40;
    length_min = 4;
    length_max = 4;
    segments_target = 3000;
    traffic_on = 1;
    wait_traffic_done(40 * segments_target);
    report_mix();
    foreach (length_count[length]) begin
      if (length != 4) begin
        fail($sformatf("short segments: %0d segments of %0d bytes", length_count[length], length));
      end
    end
    report_rate("short_gbps", 128, 2.0);
  endtask

  task automatic test_mix_48_8();
    start(4, 4, 16);
    load_rules();
    traffic_flows = 40;
    length_min = 8;
    length_max = 8;
    long_percent = 25;
    long_length = SEGMENT_BYTES;
    segments_target = 2400;
    traffic_on = 1;
    wait_traffic_done(40 * segments_target);
    report_mix();
    if (!length_count.exists(8) || !length_count.exists(SEGMENT_BYTES) || length_count.num() != 2) begin
      fail("mix: segments other than 8 and 48 bytes, or one of them missing");
    end
    report_rate("mix_gbps", 128, 2.0);
  endtask

  task automatic test_backpressure();
    start(4, 4, 16);
    load_rules();
    traffic_flows = 32;
    segments_target = 500;

    // Segments of one to four bytes end right behind longer ones in the same context, so
    // verdicts return in the cycles in which new first beats are accepted.
    short_percent = 25;
    traffic_on = 1;
    fork
      begin
        while (released < segments_target) begin
          @(negedge clk);
          m_tready = random.chance(random.range(0, 3) == 0 ? 90 : 30);
        end
        m_tready = 1;
      end
      wait_traffic_done(60000);
    join
  endtask

  task automatic test_verdict_full();
    bit [63:0] active;
    int waited;
    start(4, 4, 16);
    load_rules();
    @(negedge clk);
    m_tready = 0;
    traffic_flows = 40;
    length_min = 16;
    length_max = 16;
    segments_target = ROB_ENTRIES - 2;
    traffic_on = 1;
    wait (issued == segments_target);
    wait_cycles(600);
    read_register(NODE_TOP, REGISTER_ACTIVE, active);
    if (active[9:4] != ROB_ENTRIES - 2) begin
      fail($sformatf("ACTIVE reads %0d verdict entries in use, expected %0d", active[9:4], ROB_ENTRIES - 2));
    end

    // A stream master must not wait for TREADY before it raises TVALID.
    if (!m_tvalid || !order.head().complete) begin
      fail($sformatf("m_axis_tvalid %b with TREADY low and the oldest of %0d segments complete for %0d cycles", m_tvalid,
                     order.size(), cycle - order.head().last_cycle));
    end

    // both ports with two entries free
    traffic_on = 0;
    ingress_pause[0] = 1;
    ingress_pause[1] = 1;
    send_segment(0, take_flow(), 16);
    send_segment(1, take_flow(), 16);
    first_accept_cycle[0] = -1;
    first_accept_cycle[1] = -1;
    @(negedge clk);
    ingress_pause[0] = 0;
    ingress_pause[1] = 0;
    wait_cycles(40);
    if (first_accept_cycle[0] < 0 || first_accept_cycle[0] != first_accept_cycle[1]) begin
      fail($sformatf("with %0d entries free both first beats were due in one cycle: accepted at %0d and %0d", 2,
                     first_accept_cycle[0], first_accept_cycle[1]));
    end

    // no room for a third
    send_segment(0, take_flow(), 16);
    waited = 0;
    while (waited < 300 && port_current[0] != null) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(300);
    if (order.size() != ROB_ENTRIES) begin
      fail($sformatf("a first beat was accepted with every verdict entry in use: %0d segments held", order.size()));
    end
    read_register(NODE_TOP, REGISTER_ACTIVE, active);
    if (active[9:4] != ROB_ENTRIES) begin
      fail($sformatf("ACTIVE reads %0d verdict entries in use, expected %0d", active[9:4], ROB_ENTRIES));
    end
    segments_target = issued;
    @(negedge clk);
    m_tready = 1;
    wait_traffic_done(20000);
    $display("full verdict store: %0d verdicts released in order", released);
  endtask

  task automatic test_gated_latency();
    bit [63:0] active;
    int lengths [6] = '{1, 4, 1, 1, 4, 1};
    int enables [6] = '{4'hF, 4'hF, 4'h4, 4'h2, 4'h8, 4'hF};
    int budget;
    start(4, 4, 16);
    load_rules();
    foreach (lengths[trial]) begin
      ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'(enables[trial]));
      ring_settle();
      wait_gates_closed(20, active);
      segments_target = issued + 1;
      send_segment(trial % 2, take_flow(), lengths[trial]);
      wait_traffic_done(2000);
      // A four-byte segment adds three bytes of one flow at one byte every two cycles.
      budget = PORT_LATENCY + 2 * (lengths[trial] - 1);
      $display("gated cluster, DISPATCH_ENABLE %h, %0d-byte segment on port %0d: TLAST to TVALID %0d cycles (budget %0d)",
               enables[trial], lengths[trial], trial % 2, last_latency, budget);
      if (last_latency > budget) begin
        fail($sformatf("%0d-byte segment to a gated cluster took %0d cycles from TLAST to TVALID, budget %0d", lengths[trial],
                       last_latency, budget));
      end
    end
  endtask

  task automatic test_ingress_gaps();
    // Twenty-four states put a 1 on every state bit, and leave states 24 to 31 unreached.
    start(24, 4, 16);
    load_rules();
    gap_percent = 25;
    gap_length = 40;
    between_gap = 6;
    traffic_flows = 16;
    length_min = 8;
    length_max = SEGMENT_BYTES;
    segments_target = 260;
    traffic_on = 1;
    wait_cycles(600);

    // segment held half-sent on port 0
    port_enable[0] = 0;
    wait (port_queue[0].size() == 0 && port_current[0] == null);
    gap_percent = 0;
    ingress_pause[0] = 0;
    send_segment(0, take_flow(), SEGMENT_BYTES);
    wait (port_current[0] != null && port_offset[0] >= 12);
    gap_length = 0;
    port_gap[0] = 800;
    wait_cycles(900);
    gap_percent = 25;
    gap_length = 40;
    port_enable[0] = 1;
    wait_traffic_done(60000);

    // one cluster at a time
    // Both ports share the cluster's two flows. Only port 0 pauses inside its segments, so one
    // flow's buffer runs dry for several turns while the other flow scans, and the lanes then
    // resume the first flow from its state register.
    gap_port[1] = 0;
    gap_percent = 60;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      ring_write(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'(1 << cluster));
      ring_settle();
      segments_target = issued + 40;
      wait_traffic_done(30000);
    end
    $display("ingress gaps: %0d verdicts checked", released);
  endtask

  task automatic test_mbist();
    bit [63:0] value;
    longint started;
    longint duration;
    start(4, 4, 16);
    @(negedge clk);
    mbist_en = 1;
    started = cycle;
    while (!mbist_done && cycle - started < 12000) begin
      @(posedge clk);
      if (mbist_fail && !mbist_done) begin
        fail("mbist_fail without mbist_done");
      end
    end
    duration = cycle - started;
    $display("memory BIST: done after %0d cycles, mbist_fail %b", duration, mbist_fail);
    if (!mbist_done) begin
      fail("mbist_done never rose");
    end
    if (duration < 10 * 512 || duration > 10 * 512 + 256) begin
      fail($sformatf("memory BIST took %0d cycles, a March C- pass of 512 words takes 10 x 512 and a few", duration));
    end
    if (mbist_fail) begin
      fail("mbist_fail on fault-free macros");
    end
    for (int node = 0; node < NODES; node++) begin
      engine.status[node][STATUS_MBIST_DONE] = 1;
      expect_register(node, REGISTER_STATUS, 16'h8, node == NODE_TOP ? 16'h1F8 : 16'h3F8, "STATUS after a passing BIST");
    end
    if (!mbist_done) begin
      fail("mbist_done fell with mbist_en high");
    end
    @(negedge clk);
    mbist_en = 0;

    // Both ports expect a first beat, so TREADY must be high for edge F+5 after a pass that ended.
    repeat (5) @(negedge clk);
    if (!s_tready[0] || !s_tready[1]) begin
      fail($sformatf("edge F+5 after a pass that ended: s0_axis_tready %b s1_axis_tready %b, a first beat must be taken",
                     s_tready[0], s_tready[1]));
    end
    if (mbist_done || mbist_fail) begin
      fail($sformatf("mbist_done %b mbist_fail %b after mbist_en fell", mbist_done, mbist_fail));
    end
    for (int node = 0; node < NODES; node++) begin
      engine.status_care[node][STATUS_MBIST_DONE] = 0;
      expect_register(node, REGISTER_STATUS, 16'h0, node == NODE_TOP ? 16'h1F0 : 16'h3F0, "STATUS fail bits after BIST");
    end

    // reload after the pass
    engine.forget_tables();
    load_rules();
    traffic_flows = 16;
    segments_target = 120;
    traffic_on = 1;
    wait_traffic_done(20000);
    $display("after BIST: %0d verdicts checked", released);
  endtask

  task automatic expect_bist_status(bit done, bit fail_bit, string what);
    for (int node = 0; node < NODES; node++) begin
      engine.status[node][STATUS_MBIST_DONE] = done;
      engine.status[node][STATUS_MBIST_FAIL] = fail_bit;
      expect_register(node, REGISTER_STATUS, done ? 16'h8 : 16'h0, node == NODE_TOP ? 16'h1FB : 16'h3FB, what);
    end
  endtask

  // mbist_en rises with the block full of segments. Ingress must close and the pass wait until
  // the block has drained, so every segment already taken is scanned against the tables as
  // loaded.
  task automatic test_mbist_under_load();
    longint rise;
    longint done_cycle;
    longint last_release;
    bit [63:0] active;
    int held;
    int arriving;
    int released_at_rise;
    start(4, 4, 16);
    load_rules();
    traffic_flows = 40;
    traffic_on = 1;
    wait_cycles(1500);

    // mbist_en rises while a port is inside a segment, which it must be let finish, and while
    // no port offers a first beat not yet taken, since the parser offers no new segment from
    // then until the tables are loaded again.
    while (!(open_entry[0] != null || open_entry[1] != null) || (s_tvalid[0] && open_entry[0] == null)
           || (s_tvalid[1] && open_entry[1] == null)) begin
      @(negedge clk);
    end
    mbist_en = 1;
    rise = cycle;
    traffic_on = 0;
    ingress_pause[0] = 1;
    ingress_pause[1] = 1;
    withdraw_queued();
    arriving = (open_entry[0] != null) + (open_entry[1] != null);
    held = order.size();
    released_at_rise = released;

    // The model scans a segment at its TLAST beat, so the tables are forgotten only after
    // the last one.
    while (port_current[0] != null || port_current[1] != null) begin
      @(negedge clk);
    end
    engine.forget_tables();
    $display("mbist_en raised at cycle %0d with %0d segments in the block, %0d of them still arriving, the last TLAST at cycle %0d",
             rise, held, arriving, last_tlast_cycle);
    if (held < CONTEXTS) begin
      fail($sformatf("only %0d segments in the block when mbist_en rose, fewer than its %0d contexts", held, CONTEXTS));
    end
    wait_cycles(1000);
    read_register(NODE_TOP, REGISTER_ACTIVE, active);
    if (active[3:0] != 4'hF) begin
      fail($sformatf("ACTIVE reads %h during a pass, expected every clock gate open", active[15:0]));
    end

    while (!mbist_done && cycle - rise < 10 * 512 + 8000) begin
      @(posedge clk);
    end
    done_cycle = cycle;
    if (!mbist_done) begin
      fail("mbist_done never rose");
      return;
    end
    if (mbist_fail) begin
      fail("mbist_fail on fault-free macros");
    end
    if (released - released_at_rise != held || order.size() != 0) begin
      fail($sformatf("%0d of the %0d segments in the block when mbist_en rose left no verdict before the end of the pass",
                     held - (released - released_at_rise), held));
    end else begin
      // A pass takes at least 10 x 512 cycles, and the last verdict leaves within LATENCY_CYCLES of
      // its last byte plus one release a cycle for every older verdict.
      last_release = release_cycle[release_cycle.size() - 1];
      $display("last held verdict at cycle %0d (%0d after mbist_en rose), mbist_done %0d cycles later", last_release,
               last_release - rise, done_cycle - last_release);
      if (done_cycle - last_release < 10 * 512 - LATENCY_CYCLES - ROB_ENTRIES) begin
        fail($sformatf("mbist_done %0d cycles after the last held verdict left: the pass ran while segments were scanned",
                       done_cycle - last_release));
      end
    end
    // The drain ends within 2 x (PAYLOAD_BYTES + 8) + 16 cycles of the last TLAST handshake,
    // and mbist_done rises 5,129 edges after the next.
    $display("mbist_done %0d cycles after the last TLAST handshake", done_cycle - last_tlast_cycle);
    if (done_cycle - last_tlast_cycle > 2 * (PAYLOAD_BYTES + 8) + 16 + 5130) begin
      fail($sformatf("mbist_done %0d cycles after the last TLAST handshake, more than the drain and a pass",
                     done_cycle - last_tlast_cycle));
    end
    expect_bist_status(1, 0, "STATUS after a pass begun under load");

    @(negedge clk);
    mbist_en = 0;
    wait_cycles(4);
    if (mbist_done || mbist_fail) begin
      fail($sformatf("mbist_done %b mbist_fail %b after mbist_en fell", mbist_done, mbist_fail));
    end
    for (int node = 0; node < NODES; node++) begin
      engine.status[node][STATUS_MBIST_DONE] = 0;
    end

    // reload and scan again
    load_rules();
    read_back_rules(4);
    ingress_pause[0] = 0;
    ingress_pause[1] = 0;
    segments_target = issued + 300;
    traffic_on = 1;
    wait_traffic_done(40000);
    $display("BIST under load: %0d held segments checked, %0d verdicts after the reload", held, released - released_at_rise - held);
  endtask

  // mbist_en is high for 1,000 cycles, a fifth of a pass. The pass must stop without done or
  // fail, and a table access that arrives while the BIST holds the macros must not be lost.
  task automatic test_mbist_pulse();
    int spaces [CLUSTERS];
    int addresses [CLUSTERS];
    bit [63:0] values [CLUSTERS];
    bit [63:0] value;
    bit [63:0] care;
    longint rise;
    bit [15:0] frames[$];
    int identifier;
    start(4, 4, 16);
    load_rules();
    @(negedge clk);
    mbist_en = 1;
    rise = cycle;
    bist_quiet = 1;
    engine.forget_tables();

    // accesses during the pass
    // Tables take their write in clusters 0 and 2, class maps in 1 and 3, each at a location that
    // the traffic never reaches, so the reload leaves it as written.
    wait_cycles(300);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (cluster % 2 == 0) begin
        rules.unused_location(spaces[cluster], addresses[cluster]);
        values[cluster] = random.next();
      end else begin
        spaces[cluster] = SPACE_CLASS;
        addresses[cluster] = rules.unused_byte();
        values[cluster] = {48'h0, 16'(random.next())};
      end
      ring_write(cluster, spaces[cluster], addresses[cluster], values[cluster]);
    end

    // Each write waits in its node with STATUS.PENDING set, and the gates stay open. The
    // reads go out together so that all of them fall within the pass.
    for (int node = 0; node <= NODE_TOP; node++) begin
      frames.delete();
      frames.push_back(make_header(node, 0, SPACE_REGISTERS, node == NODE_TOP ? REGISTER_ACTIVE : REGISTER_STATUS));
      ring_send(frames, identifier);
    end
    for (int node = 0; node <= NODE_TOP; node++) begin
      ring_fetch(node, value, care);
      if (node == NODE_TOP && value[3:0] != 4'hF) begin
        fail($sformatf("ACTIVE reads %h during a pass, expected every clock gate open", value[15:0]));
      end
      if (node != NODE_TOP && !value[STATUS_PENDING]) begin
        fail($sformatf("cluster %0d STATUS reads %h during a pass, with a write waiting and PENDING clear", node, value[15:0]));
      end
    end
    while (cycle - rise < 1000) begin
      @(posedge clk);
    end
    if (ring_queue.size() != 0 || ring_current != null) begin
      fail("the writes meant for the pass were still queued when mbist_en fell");
    end
    @(negedge clk);
    mbist_en = 0;
    $display("mbist_en high from cycle %0d to %0d", rise, cycle);

    // reload at once
    load_rules();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      ring_read(cluster, spaces[cluster], addresses[cluster], value, care);
      if (value != values[cluster]) begin
        fail($sformatf("cluster %0d space %0d entry %0d, written while its BIST held the macros, reads %h, expected %h",
                       cluster, spaces[cluster], addresses[cluster], value, values[cluster]));
      end
    end
    read_back_rules(8);
    expect_bist_status(0, 0, "STATUS after a pass cut short");
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      expect_register(cluster, REGISTER_STATUS, 16'h0, 16'h4, "STATUS.PENDING once the reload is done");
    end

    traffic_flows = 32;
    segments_target = 300;
    traffic_on = 1;
    wait_traffic_done(40000);
    $display("BIST pulse: %0d verdicts after the reload", released);
  endtask

  // One write, and a core reset released DELAY core cycles or a little more after the write's
  // header enters the ring. The header leaves at a ring edge numbered PHASE modulo five; five ring
  // cycles are 24 core cycles, so each phase puts the two clocks a fifth of a core cycle apart from
  // the next. Returns whether the write was performed and the time from header to release, after
  // checking that STATUS.DROPPED is set exactly when the write was not performed.
  task automatic first_access_trial(int node, int delay, int phase, output bit performed, output real gap,
                                    output realtime last_frame, output realtime release_edge);
    int space;
    int address;
    bit [63:0] data;
    int started;
    realtime header;
    if (node == NODE_TOP) begin
      space = SPACE_REGISTERS;
      address = REGISTER_DISPATCH_ENABLE;
      data = 64'(random.range(1, 14));
    end else begin
      rules.unused_location(space, address);
      ring_write(node, space, address, random.next());
      ring_settle();
      data = random.next();
    end

    @(negedge clk);
    rst_n = 0;
    engine.core_reset();
    engine.core_mode = DOMAIN_UNCERTAIN;
    wait_cycles(4);

    ring_pause = 1;
    ring_write(node, space, address, data);
    @(negedge ring_clk);
    while ((ring_cycle + 1) % 5 != phase) begin
      @(negedge ring_clk);
    end
    started = ring_started;
    ring_pause = 0;
    while (ring_started == started) begin
      @(posedge ring_clk);
    end
    header = ring_header_time;
    @(negedge clk);
    while ($realtime < header + real'(delay) * clock_period) begin
      @(negedge clk);
    end
    rst_n = 1;
    gap = ($realtime - header) / clock_period;
    last_frame = header + real'(space == SPACE_REGISTERS ? 2 : 5) * RING_PERIOD;
    release_edge = $realtime + 1.5 * clock_period;
    ring_settle();
    engine.core_mode = DOMAIN_RUNNING;

    settle_location(node, space, address, performed);
    expect_register(node, REGISTER_STATUS, performed ? 16'h0 : 16'h1, 16'h1,
                    $sformatf("STATUS.DROPPED after a write released %0.2f core cycles behind its header, %s", gap,
                              performed ? "performed" : "not performed"));
    ring_write(node, SPACE_REGISTERS, REGISTER_STATUS, 64'h1);
    ring_settle();
    engine.status[node][STATUS_DROPPED] = 0;
    engine.status_care[node][STATUS_DROPPED] = 1;
  endtask

  // A write whose last frame reaches its node at or after the core reset's synchronized release
  // must be performed, and one whose last frame came more than two ring cycles before it must be
  // dropped with STATUS.DROPPED set. The ports show when the last frame enters the ring but not
  // which stage of the ring holds the node, so a trial is held to these rules only where they
  // apply at every one of the RING_LATENCY stages. Between them either outcome is allowed, with
  // DROPPED set exactly when the write was not performed, and the outcome must change once
  // across the sweep. Coarse steps of four cycles find the change, then steps of a fifth of a
  // cycle (one cycle and five clock phases) cover the last four, so the request of the first
  // dropped trial, or of the last performed one, reaches the core within one cycle after the
  // synchronized release.
  real trial_gaps[$];
  bit trial_outcomes[$];
  int must_perform;
  int must_drop;

  task automatic release_trial(int node, int delay, int phase, output bit performed);
    real gap;
    realtime last_frame;
    realtime release_edge;
    first_access_trial(node, delay, phase, performed, gap, last_frame, release_edge);
    trial_gaps.push_back(gap);
    trial_outcomes.push_back(performed);
    if (last_frame >= release_edge) begin
      must_perform++;
      if (!performed) begin
        fail($sformatf("node %0d: write not performed, its last frame entered the ring %0.1f ns after the synchronized release",
                       node, last_frame - release_edge));
      end
    end
    if (last_frame + real'(RING_LATENCY - 1) * RING_PERIOD < release_edge - 2.0 * RING_PERIOD) begin
      must_drop++;
      if (performed) begin
        fail($sformatf("node %0d: write performed, its last frame left the ring %0.1f ns before the synchronized release",
                       node, release_edge - last_frame - real'(RING_LATENCY - 1) * RING_PERIOD));
      end
    end
  endtask

  task automatic test_reset_first_access();
    int nodes [2] = '{1, NODE_TOP};
    start(4, 4, 16);
    load_rules();
    foreach (nodes[index]) begin
      bit performed;
      int change;
      real dropped_first;
      real performed_last;

      trial_gaps.delete();
      trial_outcomes.delete();
      must_perform = 0;
      must_drop = 0;
      change = -1;
      for (int delay = 0; delay <= 120 && change < 0; delay += 4) begin
        release_trial(nodes[index], delay, 0, performed);
        if (!performed) begin
          change = delay;
        end
      end
      if (change <= 0) begin
        fail($sformatf("node %0d: release sweep found no change from performed to dropped (first drop at %0d)",
                       nodes[index], change));
        continue;
      end
      for (int delay = change - 4; delay <= change; delay++) begin
        for (int phase = 0; phase < 5; phase++) begin
          release_trial(nodes[index], delay, phase, performed);
        end
      end
      release_trial(nodes[index], change + 28, 0, performed);
      release_trial(nodes[index], change + 60, 0, performed);

      dropped_first = 1.0e9;
      performed_last = -1.0;
      foreach (trial_gaps[trial]) begin
        if (trial_outcomes[trial] && trial_gaps[trial] > performed_last) begin
          performed_last = trial_gaps[trial];
        end
        if (!trial_outcomes[trial] && trial_gaps[trial] < dropped_first) begin
          dropped_first = trial_gaps[trial];
        end
      end
      $display("node %0d: %0d trials (%0d held to be performed, %0d to be dropped), performed with the release up to %0.2f core cycles behind the header, dropped from %0.2f",
               nodes[index], trial_gaps.size(), must_perform, must_drop, performed_last, dropped_first);
      if (performed_last >= dropped_first) begin
        fail($sformatf("node %0d: a write was performed with a later release than one that was dropped", nodes[index]));
      end else if (dropped_first - performed_last > 0.5) begin
        fail($sformatf("node %0d: the sweep left %0.2f core cycles between its last performed and first dropped write",
                       nodes[index], dropped_first - performed_last));
      end
      if (must_perform == 0 || must_drop == 0) begin
        fail($sformatf("node %0d: no trial fell where the outcome is fixed (%0d performed, %0d dropped)", nodes[index],
                       must_perform, must_drop));
      end
    end

    // scanning after the last release
    traffic_flows = 16;
    segments_target = 60;
    traffic_on = 1;
    wait_traffic_done(20000);
  endtask

  // A pass over a faulty macro. No port can give a macro a fault, so the run needs a wrapper of the
  // bench that applies one, and fails when the pass passes. STATUS of the top and of the failing
  // cluster is read once a pass, at a time that steps by one ring cycle from pass to pass across
  // the end of the pass. Each read samples STATUS in one ring cycle, at a fixed distance from the
  // header, so the sweep samples every ring cycle around the rise of MBIST_DONE once, and a ring
  // cycle that showed DONE without FAIL would be read.
  task automatic test_status_fail();
    realtime rise_time;
    realtime length_ns;
    realtime target;
    longint rise;
    bit [63:0] value;
    bit [63:0] care;
    int failing;
    int nodes [2];
    int done_reads [2] = '{0, 0};
    int open_reads [2] = '{0, 0};
    bit [15:0] frames[$];
    int identifier;

    start(4, 4, 16);
    bist_failing = 1;
    for (int node = 0; node < NODES; node++) begin
      engine.status_care[node][9:3] = '0;
    end

    // first pass
    @(negedge clk);
    mbist_en = 1;
    rise = cycle;
    rise_time = $realtime;
    while (!mbist_done && cycle - rise < 12000) begin
      @(posedge clk);
    end
    if (!mbist_done) begin
      mbist_en = 0;
      fail("mbist_done never rose");
      return;
    end
    if (!mbist_fail) begin
      bist_failing = 0;
      mbist_en = 0;
      fail("the pass passed: this test needs a macro fault applied by a wrapper of the bench");
      return;
    end
    length_ns = $realtime - rise_time;
    $display("failing pass: mbist_done after %0d cycles", cycle - rise);
    wait_ring(8);
    read_register(NODE_TOP, REGISTER_STATUS, value);
    failing = -1;
    for (int cluster = CLUSTERS - 1; cluster >= 0; cluster--) begin
      if (value[STATUS_FAIL_LSB + cluster]) begin
        failing = cluster;
      end
    end
    @(negedge clk);
    mbist_en = 0;
    wait_cycles(8);
    if (value[4:3] != 2'b11 || failing < 0) begin
      fail($sformatf("top STATUS %h after a failing pass, expected MBIST_DONE, MBIST_FAIL and a cluster's fail bit", value[15:0]));
      return;
    end
    nodes = '{NODE_TOP, failing};

    // sweep across the end of the pass
    for (int offset = -10; offset <= 6; offset++) begin
      @(negedge clk);
      mbist_en = 1;
      rise = cycle;
      target = $realtime + length_ns + real'(offset) * RING_PERIOD;
      while ($realtime < target) begin
        @(posedge ring_clk);
      end
      foreach (nodes[index]) begin
        frames.delete();
        frames.push_back(make_header(nodes[index], 0, SPACE_REGISTERS, REGISTER_STATUS));
        ring_send(frames, identifier);
      end
      foreach (nodes[index]) begin
        ring_fetch(nodes[index], value, care);
        if (value[STATUS_MBIST_DONE]) begin
          done_reads[index]++;
        end else begin
          open_reads[index]++;
        end
        if (value[STATUS_MBIST_DONE] && !value[STATUS_MBIST_FAIL]) begin
          fail($sformatf("node %0d STATUS %h, read %0d ring cycles from the end of the pass: MBIST_DONE without MBIST_FAIL",
                         nodes[index], value[15:0], offset));
        end
        if (nodes[index] == NODE_TOP && value[STATUS_MBIST_DONE] && value[STATUS_FAIL_LSB + failing] == 0) begin
          fail($sformatf("top STATUS %h: MBIST_DONE without the fail bit of cluster %0d", value[15:0], failing));
        end
        if (nodes[index] != NODE_TOP && value[STATUS_MBIST_DONE] && value[9:STATUS_FAIL_LSB] == 0) begin
          fail($sformatf("cluster %0d STATUS %h: MBIST_DONE without a macro's fail bit", failing, value[15:0]));
        end
      end
      while (!mbist_done && cycle - rise < 12000) begin
        @(posedge clk);
      end
      @(negedge clk);
      mbist_en = 0;
      wait_cycles(8);
    end
    foreach (nodes[index]) begin
      $display("node %0d: STATUS read %0d times before MBIST_DONE and %0d times after", nodes[index], open_reads[index],
               done_reads[index]);
      if (done_reads[index] == 0 || open_reads[index] == 0) begin
        fail($sformatf("node %0d: the reads did not straddle the end of the pass", nodes[index]));
      end
    end
  endtask

  // A read handed to a cluster's core just before the pass reaches that cluster must be performed
  // on the table as loaded, and one that arrives later waits and is performed after the release,
  // on the same entry, since each pass is stopped after 100 cycles and rewrites only the lowest
  // entries. mbist_en rises at a delay that steps by one core cycle from the read's header, so that
  // in every cluster the read reaches the core in each cycle around the hand-over. A broadcast read
  // of another entry first leaves a different value in the lane's read register.
  task automatic test_bist_access_race();
    localparam int READ_ADDRESS = 9'h1F7;
    localparam int OTHER_ADDRESS = 9'h1E3;
    int space;
    bit [63:0] expected [CLUSTERS];
    bit [63:0] value;
    bit [63:0] care;
    bit [15:0] frames[$];
    int identifier;
    int started;
    realtime header;
    int wrong;

    start(4, 4, 16);
    space = SPACE_TABLE + GROUPS - 1;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      expected[cluster] = random.next();
      ring_write(cluster, space, READ_ADDRESS, expected[cluster]);
      ring_write(cluster, space, OTHER_ADDRESS, ~expected[cluster]);
    end
    ring_settle();
    bist_quiet = 1;

    wrong = 0;
    for (int delay = 0; delay <= 40; delay++) begin
      frames.delete();
      frames.push_back(make_header(NODE_BROADCAST, 0, space, OTHER_ADDRESS));
      ring_send(frames, identifier);
      ring_settle();

      ring_pause = 1;
      frames.delete();
      frames.push_back(make_header(NODE_BROADCAST, 0, space, READ_ADDRESS));
      ring_send(frames, identifier);
      started = ring_started;
      ring_pause = 0;
      while (ring_started == started) begin
        @(posedge ring_clk);
      end
      header = ring_header_time;
      @(negedge clk);
      while ($realtime < header + real'(delay) * clock_period) begin
        @(negedge clk);
      end
      mbist_en = 1;
      engine.forget_tables();
      wait_cycles(100);
      @(negedge clk);
      mbist_en = 0;
      wait_cycles(40);
      ring_settle();

      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        ring_fetch(cluster, value, care);
        if (value != expected[cluster]) begin
          wrong++;
          fail($sformatf("cluster %0d: read sent %0d core cycles before mbist_en rose returned %h, the entry holds %h",
                         cluster, delay, value, expected[cluster]));
        end
      end
    end
    $display("read against BIST start: 41 delays, %0d reads returned another value", wrong);
  endtask

  // In test_mode the ring registers run on clk, so every frame on ring_in leaves on ring_out
  // RING_LATENCY core cycles later. Every frame names node 5, which no node takes. Both domains
  // are reset afterwards, since the switch of the ring clock can glitch.
  task automatic test_scan_ring();
    bit [15:0] sent_data [$];
    bit sent_valid [$];
    int mismatches;
    int frames;

    start(4, 4, 16);
    ring_checks = 0;
    ring_manual = 1;
    @(negedge clk);
    test_mode = 1;
    ring_in_valid = 0;
    wait_cycles(2 * RING_LATENCY);

    mismatches = 0;
    frames = 0;
    for (int step = 0; step < 200; step++) begin
      @(negedge clk);
      if (step >= RING_LATENCY) begin
        if (ring_out_valid !== sent_valid[step - RING_LATENCY]
            || (ring_out_valid && ring_out_data !== sent_data[step - RING_LATENCY])) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("test_mode: ring_out %b %h, expected %b %h from %0d cycles before", ring_out_valid, ring_out_data,
                           sent_valid[step - RING_LATENCY], sent_data[step - RING_LATENCY], RING_LATENCY));
          end
        end
      end
      sent_valid.push_back(random.chance(70));
      sent_data.push_back({3'd5, 13'(random.next())});
      frames += sent_valid[step];
      ring_in_valid = sent_valid[step];
      ring_in_data = sent_data[step];
    end
    $display("test_mode ring: %0d frames, %0d cycles out of step", frames, mismatches);

    @(negedge clk);
    ring_in_valid = 0;
    test_mode = 0;
    ring_manual = 0;
    start(4, 4, 16);
  endtask

  // RUN
  // The sign-off bench takes twelve runs at most, so a run may name several tests, separated by
  // commas, which then run in turn, each from its own reset.
  string tests[$];
  realtime test_started = 0;

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "one_busy": test_one_busy();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "reset_first_access": test_reset_first_access();
      "ring_reset": test_ring_reset();
      "ring_access": test_ring_access();
      "ring_read_order": test_ring_read_order();
      "long_segment": test_long_segment();
      "short_segments": test_short_segments();
      "mix_48_8": test_mix_48_8();
      "backpressure": test_backpressure();
      "verdict_full": test_verdict_full();
      "gated_latency": test_gated_latency();
      "ingress_gaps": test_ingress_gaps();
      "mbist": test_mbist();
      "mbist_under_load": test_mbist_under_load();
      "mbist_pulse": test_mbist_pulse();
      "status_fail": test_status_fail();
      "bist_access_race": test_bist_access_race();
      "scan_ring": test_scan_ring();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    bit [63:0] active;
    string list;
    int from;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("trace");
    from = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        tests.push_back(list.substr(from, position - 1));
        from = position + 1;
      end
    end

    foreach (tests[index]) begin
      test_name = tests[index];
      test_started = $realtime;
      $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, clock_period);
      run_test(test_name);
      wait_cycles(20);
      if (order.size() != 0) begin
        fail($sformatf("%0d segments still wait for their verdicts", order.size()));
      end

      // back to idle
      wait_gates_closed(20, active);
    end
    finish();
  end

  // WATCHDOG
  initial begin
    longint limit_ns;
    limit_ns = 2_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    forever begin
      #(10_000ns);
      if ($realtime - test_started > real'(limit_ns)) begin
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        finish();
      end
    end
  end

endmodule
