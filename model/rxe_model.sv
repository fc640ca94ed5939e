// Reference model of the Rothesay-RXE scan engine and its register ring.
package rxe_model;

  // SIZES
  localparam int GROUPS = 4;
  localparam int CLUSTERS = 4;
  localparam int FLOWS = 2;
  localparam int CONTEXTS = CLUSTERS * FLOWS;
  localparam int CONTEXT_BITS = 52;
  localparam int GROUP_BITS = 13;
  localparam int PAYLOAD_BYTES = 96;
  localparam int SEGMENT_BYTES = PAYLOAD_BYTES / 2;
  localparam int ROB_ENTRIES = 32;
  localparam int RING_LATENCY = 6;
  localparam int RING_SPACING = 8;
  localparam int FETCH_DELAY = 16;
  localparam int LATENCY_CYCLES = 13;
  localparam int PORT_LATENCY = 24;

  // RING CODES
  localparam int NODE_TOP = 4;
  localparam int NODE_BROADCAST = 7;
  localparam int NODES = 5;
  localparam int SPACE_REGISTERS = 0;
  localparam int SPACE_CLASS = 1;
  localparam int SPACE_TABLE = 2;
  localparam int SPACE_RESERVED = 6;
  localparam int SPACE_FETCH = 7;

  // REGISTERS
  localparam int REGISTER_STATUS = 0;
  localparam int REGISTER_DISPATCH_ENABLE = 1;
  localparam int REGISTER_GATE_FORCE = 2;
  localparam int REGISTER_ACTIVE = 3;
  localparam int STATUS_DROPPED = 0;
  localparam int STATUS_OVERRUN = 1;
  localparam int STATUS_PENDING = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam int STATUS_FAIL_LSB = 5;

  // CORE AND RING CONDITIONS
  typedef enum int {
    DOMAIN_RUNNING,
    DOMAIN_UNCERTAIN,
    DOMAIN_IN_RESET
  } domain_mode_t;

  // TRANSITION ENTRY FIELDS
  function automatic bit [7:0] entry_set(bit [63:0] entry);
    return entry[7:0];
  endfunction

  function automatic bit [7:0] entry_clear(bit [63:0] entry);
    return entry[15:8];
  endfunction

  function automatic bit [4:0] entry_default(bit [63:0] entry);
    return entry[23:19];
  endfunction

  function automatic bit [4:0] entry_alternative(bit [63:0] entry);
    return entry[28:24];
  endfunction

  function automatic bit [7:0] entry_mask(bit [63:0] entry);
    return entry[36:29];
  endfunction

  function automatic bit [7:0] entry_value(bit [63:0] entry);
    return entry[44:37];
  endfunction

  function automatic bit [6:0] entry_rule(bit [63:0] entry);
    return entry[51:45];
  endfunction

  function automatic bit entry_report(bit [63:0] entry);
    return entry[52];
  endfunction

  function automatic bit [63:0] make_entry(bit [7:0] set, bit [7:0] clear, bit [4:0] default_state,
                                           bit [4:0] alternative_state, bit [7:0] mask, bit [7:0] value,
                                           bit [6:0] rule, bit report);
    bit [63:0] entry;
    entry = '0;
    entry[7:0] = set;
    entry[15:8] = clear;
    entry[23:19] = default_state;
    entry[28:24] = alternative_state;
    entry[36:29] = mask;
    entry[44:37] = value;
    entry[51:45] = rule;
    entry[52] = report;
    return entry;
  endfunction

  // RING HEADER
  function automatic bit [15:0] make_header(int node, bit write, int space, int address);
    bit [15:0] header;
    header[15:13] = node[2:0];
    header[12] = write;
    header[11:9] = space[2:0];
    header[8:0] = address[8:0];
    return header;
  endfunction

  // Frames a well-formed packet of this header carries after the header.
  function automatic int packet_body(bit [15:0] header);
    int space;
    space = header[11:9];
    if (space == SPACE_FETCH) begin
      return header[12] ? -1 : 4;
    end
    if (space == SPACE_RESERVED) begin
      return -1;
    end
    if (!header[12]) begin
      return 0;
    end
    if (space >= SPACE_TABLE) begin
      return 4;
    end
    return 1;
  endfunction

  // VERDICT
  class rxe_verdict;
    bit [31:0] data;
    bit [51:0] flow_context;
    int transitions;
    int guards_fired;
    int bytes;
  endclass

  // SEGMENT IN THE BLOCK
  class rxe_entry;
    int port;
    int flow;
    bit [51:0] flow_context;
    byte unsigned payload[$];
    bit complete;
    rxe_verdict verdict;
    longint first_cycle;
    longint last_cycle;
    longint valid_cycle;
  endclass

  // RELEASE ORDER
  // Verdicts leave in the order in which first beats were accepted, port 0 before port 1 in a cycle,
  // so the caller allocates port 0 first.
  class rxe_order;
    rxe_entry entries[$];

    function rxe_entry allocate(int port, int flow, bit [51:0] flow_context, longint cycle);
      rxe_entry entry;
      entry = new();
      entry.port = port;
      entry.flow = flow;
      entry.flow_context = flow_context;
      entry.first_cycle = cycle;
      entry.complete = 0;
      entry.valid_cycle = 0;
      entries.push_back(entry);
      return entry;
    endfunction

    function int size();
      return entries.size();
    endfunction

    function rxe_entry head();
      return entries.size() > 0 ? entries[0] : null;
    endfunction

    // Returns the oldest entry, or null when none is held.
    function rxe_entry release_head();
      if (entries.size() == 0) begin
        return null;
      end
      return entries.pop_front();
    endfunction

    function void clear();
      entries.delete();
    endfunction
  endclass

  // MEMORY AND REGISTER CONTENTS
  // Every location keeps a value, a mask of the bits that are known, and the values it may hold
  // after an access whose outcome a reset left open.
  class rxe_contents;
    bit [63:0] value [int];
    bit [63:0] care [int];
    bit [63:0] candidates [int][$];

    static function int key(int node, int space, int address);
      return (node << 12) | (space << 9) | address;
    endfunction

    function void put(int node, int space, int address, bit [63:0] data);
      int index;
      index = key(node, space, address);
      value[index] = data;
      care[index] = '1;
      candidates.delete(index);
    endfunction

    function bit [63:0] get(int node, int space, int address);
      int index;
      index = key(node, space, address);
      return value.exists(index) ? value[index] : 64'h0;
    endfunction

    function bit known(int node, int space, int address);
      int index;
      index = key(node, space, address);
      return care.exists(index) && care[index] == '1;
    endfunction

    function bit [63:0] known_bits(int node, int space, int address);
      int index;
      index = key(node, space, address);
      return care.exists(index) ? care[index] : 64'h0;
    endfunction

    function void forget(int node, int space, int address);
      int index;
      index = key(node, space, address);
      care[index] = '0;
      candidates.delete(index);
    endfunction

    // An access that may or may not have been performed.
    function void open_choice(int node, int space, int address, bit [63:0] data);
      int index;
      index = key(node, space, address);
      if (!candidates.exists(index) || candidates[index].size() == 0) begin
        if (known(node, space, address)) begin
          candidates[index].push_back(value[index]);
        end
      end
      candidates[index].push_back(data);
      care[index] = '0;
    endfunction

    function bit has_choice(int node, int space, int address);
      int index;
      index = key(node, space, address);
      return candidates.exists(index) && candidates[index].size() > 0;
    endfunction

    // Settles a location from a read-back, returns 0 when the value is none of the candidates.
    function bit settle(int node, int space, int address, bit [63:0] data);
      int index;
      bit found;
      bit [63:0] choices[$];
      index = key(node, space, address);
      found = 0;
      if (candidates.exists(index)) begin
        choices = candidates[index];
      end
      foreach (choices[position]) begin
        if (choices[position] == data) begin
          found = 1;
        end
      end
      if (found) begin
        put(node, space, address, data);
      end
      return found;
    endfunction

    function void forget_clusters();
      int keys[$];
      foreach (care[index]) begin
        if ((index >> 12) < NODE_TOP) begin
          keys.push_back(index);
        end
      end
      foreach (keys[position]) begin
        care[keys[position]] = '0;
        candidates.delete(keys[position]);
      end
    endfunction
  endclass

  // SCAN ENGINE AND RING
  class rxe_engine;
    rxe_contents contents;
    bit [63:0] read_data [NODES];
    bit [63:0] read_care [NODES];
    bit [15:0] status [NODES];
    bit [15:0] status_care [NODES];
    domain_mode_t core_mode;
    domain_mode_t ring_mode;
    string error_text;
    int packets_applied;
    int packets_ignored;
    int uncertain_accesses;

    function new();
      contents = new();
      core_mode = DOMAIN_RUNNING;
      ring_mode = DOMAIN_RUNNING;
      for (int node = 0; node < NODES; node++) begin
        read_data[node] = '0;
        read_care[node] = '0;
        status[node] = '0;
        status_care[node] = 16'hFFFB;
      end
      core_reset();
    endfunction

    // RESETS
    function void core_reset();
      contents.put(NODE_TOP, SPACE_REGISTERS, REGISTER_DISPATCH_ENABLE, 64'hF);
      contents.put(NODE_TOP, SPACE_REGISTERS, REGISTER_GATE_FORCE, 64'h0);
      for (int node = 0; node < NODES; node++) begin
        status[node][9:3] = '0;
      end
    endfunction

    function void ring_reset();
      for (int node = 0; node < NODES; node++) begin
        read_data[node] = '0;
        read_care[node] = '1;
        status[node] = '0;
        status_care[node] = 16'hFFFB;
      end
    endfunction

    function void forget_tables();
      contents.forget_clusters();
    endfunction

    // SCANNING
    // Every cluster must hold the same entry, since the model does not know which context scans.
    function bit fetch_entry(int space, int address, output bit [63:0] data);
      data = contents.get(0, space, address);
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        if (!contents.known(cluster, space, address)) begin
          error_text = $sformatf("scan reached space %0d entry %0d, not loaded in cluster %0d", space, address, cluster);
          return 0;
        end
        if (contents.get(cluster, space, address) != data) begin
          error_text = $sformatf("scan reached space %0d entry %0d, which differs between clusters", space, address);
          return 0;
        end
      end
      return 1;
    endfunction

    function bit scan(bit [51:0] flow_context, byte unsigned payload[$], rxe_verdict verdict);
      bit [4:0] state [GROUPS];
      bit [7:0] flags [GROUPS];
      bit hit [GROUPS];
      bit [6:0] rule [GROUPS];
      bit [63:0] classes;
      bit [63:0] entry;
      bit [3:0] class_index;
      bit guard;

      for (int group = 0; group < GROUPS; group++) begin
        state[group] = flow_context[GROUP_BITS * group +: 5];
        flags[group] = flow_context[GROUP_BITS * group + 5 +: 8];
        hit[group] = 0;
        rule[group] = 0;
      end
      verdict.transitions = 0;
      verdict.guards_fired = 0;
      verdict.bytes = payload.size();

      foreach (payload[position]) begin
        if (!fetch_entry(SPACE_CLASS, payload[position], classes)) begin
          return 0;
        end
        for (int group = 0; group < GROUPS; group++) begin
          class_index = classes[4 * group +: 4];
          if (!fetch_entry(SPACE_TABLE + group, {state[group], class_index}, entry)) begin
            return 0;
          end
          guard = (flags[group] & entry_mask(entry)) == entry_value(entry);
          flags[group] = (flags[group] & ~entry_clear(entry)) | entry_set(entry);
          state[group] = guard ? entry_alternative(entry) : entry_default(entry);
          if (entry_report(entry) && !hit[group]) begin
            hit[group] = 1;
            rule[group] = entry_rule(entry);
          end
          verdict.transitions++;
          if (guard && entry_mask(entry) != 0) begin
            verdict.guards_fired++;
          end
        end
      end

      for (int group = 0; group < GROUPS; group++) begin
        verdict.data[8 * group +: 8] = {hit[group], rule[group]};
        verdict.flow_context[GROUP_BITS * group +: GROUP_BITS] = {flags[group], state[group]};
      end
      return 1;
    endfunction

    // REGISTER ACCESS
    function void register_write(int node, int address, bit [15:0] data);
      if (address == REGISTER_STATUS) begin
        status[node][STATUS_DROPPED] &= !data[STATUS_DROPPED];
        status[node][STATUS_OVERRUN] &= !data[STATUS_OVERRUN];
        return;
      end
      if (node != NODE_TOP) begin
        return;
      end
      if (address == REGISTER_DISPATCH_ENABLE || address == REGISTER_GATE_FORCE) begin
        if (core_mode == DOMAIN_RUNNING) begin
          contents.put(node, SPACE_REGISTERS, address, {60'h0, data[3:0]});
        end else if (core_mode == DOMAIN_UNCERTAIN) begin
          contents.open_choice(node, SPACE_REGISTERS, address, {60'h0, data[3:0]});
          status_care[node][STATUS_DROPPED] = 0;
          uncertain_accesses++;
        end else begin
          status[node][STATUS_DROPPED] = 1;
        end
      end
    endfunction

    function void register_read(int node, int address);
      read_data[node] = '0;
      read_care[node] = '1;
      if (address == REGISTER_STATUS) begin
        read_data[node] = {48'h0, status[node]};
        read_care[node] = {48'hFFFF_FFFF_FFFF, status_care[node]};
        return;
      end
      if (node != NODE_TOP || address > REGISTER_ACTIVE) begin
        return;
      end
      if (core_mode == DOMAIN_IN_RESET) begin
        status[node][STATUS_DROPPED] = 1;
        read_care[node] = '0;
        return;
      end
      if (address == REGISTER_ACTIVE || core_mode == DOMAIN_UNCERTAIN) begin
        read_care[node] = '0;
        return;
      end
      read_data[node] = contents.get(node, SPACE_REGISTERS, address);
      read_care[node] = contents.known_bits(node, SPACE_REGISTERS, address);
    endfunction

    // MEMORY ACCESS
    function void memory_write(int node, int space, int address, bit [63:0] data);
      if (space == SPACE_CLASS) begin
        data = {48'h0, data[15:0]};
        address = address & 8'hFF;
      end
      if (core_mode == DOMAIN_RUNNING && ring_mode == DOMAIN_RUNNING) begin
        contents.put(node, space, address, data);
      end else if (core_mode == DOMAIN_IN_RESET) begin
        status[node][STATUS_DROPPED] = 1;
      end else begin
        contents.open_choice(node, space, address, data);
        if (core_mode == DOMAIN_UNCERTAIN) begin
          status_care[node][STATUS_DROPPED] = 0;
        end
        uncertain_accesses++;
      end
    endfunction

    function void memory_read(int node, int space, int address);
      if (space == SPACE_CLASS) begin
        address = address & 8'hFF;
      end
      if (core_mode == DOMAIN_IN_RESET) begin
        status[node][STATUS_DROPPED] = 1;
        return;
      end
      if (core_mode != DOMAIN_RUNNING || ring_mode != DOMAIN_RUNNING) begin
        read_care[node] = '0;
        return;
      end
      read_data[node] = contents.get(node, space, address);
      read_care[node] = contents.known_bits(node, space, address);
    endfunction

    // PACKETS
    // Applies one complete packet. Returns the fetch fill for the four frames after the header,
    // with a mask of the bits that the model knows, or 0 when the frames pass unchanged.
    function bit apply_packet(bit [15:0] frames[$], output bit [63:0] fill, output bit [63:0] fill_care);
      bit [15:0] header;
      int node;
      int space;
      int address;
      bit write;
      bit [63:0] data;
      int first_node;
      int last_node;

      fill = '0;
      fill_care = '0;
      header = frames[0];
      node = header[15:13];
      write = header[12];
      space = header[11:9];
      address = header[8:0];

      if (packet_body(header) < 0 || frames.size() != packet_body(header) + 1 || node == 5 || node == 6) begin
        packets_ignored++;
        return 0;
      end
      if (node == NODE_TOP && space != SPACE_REGISTERS && space != SPACE_FETCH) begin
        packets_ignored++;
        return 0;
      end
      if (node == NODE_BROADCAST && space == SPACE_FETCH) begin
        packets_ignored++;
        return 0;
      end
      packets_applied++;

      if (space == SPACE_FETCH) begin
        fill = read_data[node];
        fill_care = read_care[node];
        return 1;
      end

      data = '0;
      for (int position = 1; position < frames.size(); position++) begin
        data[16 * (position - 1) +: 16] = frames[position];
      end

      first_node = (node == NODE_BROADCAST) ? 0 : node;
      last_node = (node == NODE_BROADCAST) ? CLUSTERS - 1 : node;
      for (int target = first_node; target <= last_node; target++) begin
        if (space == SPACE_REGISTERS) begin
          if (write) begin
            register_write(target, address, data[15:0]);
          end else begin
            register_read(target, address);
          end
        end else if (write) begin
          memory_write(target, space, address, data);
        end else begin
          memory_read(target, space, address);
        end
      end
      return 0;
    endfunction
  endclass

endpackage
