// Random sources, rule tables and flows for the Rothesay-RXE testbench.
package rxe_stimulus;
  import rxe_model::*;

  // RANDOM SOURCE
  // A generator of its own keeps every run identical in any simulator for a given seed.
  class rxe_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Uniform in low .. high.
    function int range(int low, int high);
      bit [63:0] draw;
      draw = next();
      return low + int'(draw[62:32] % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // SEGMENT
  class rxe_segment;
    int flow;
    bit [51:0] flow_context;
    byte unsigned payload[$];
    int gap_percent;
    int gap_length;
  endclass

  // RULE TABLES
  // The traffic only reaches states below STATES and classes below CLASSES, and only the byte
  // values in the alphabet, so a load touches few entries.
  class rxe_rules;
    int states;
    int classes;
    byte unsigned alphabet[$];
    bit [15:0] class_entry [256];
    bit [63:0] table_entry [GROUPS][512];
    rxe_random random;

    function new(rxe_random source, int state_count, int class_count, int letters);
      bit used [256];
      random = source;
      states = state_count;
      classes = class_count;
      foreach (used[value]) begin
        used[value] = 0;
      end
      while (alphabet.size() < letters) begin
        int value;
        value = random.range(0, 255);
        if (!used[value]) begin
          used[value] = 1;
          alphabet.push_back(byte'(value));
        end
      end
      foreach (alphabet[position]) begin
        for (int group = 0; group < GROUPS; group++) begin
          class_entry[alphabet[position]][4 * group +: 4] = 4'(random.range(0, classes - 1));
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        for (int state = 0; state < states; state++) begin
          for (int class_index = 0; class_index < classes; class_index++) begin
            table_entry[group][state * 16 + class_index] = draw_entry();
          end
        end
      end
    endfunction

    // Masks of one or two flags make the guard hold on about a third of the transitions.
    function bit [63:0] draw_entry();
      bit [7:0] mask;
      bit [7:0] value;
      int kind;
      kind = random.range(0, 99);
      mask = '0;
      if (kind >= 15) begin
        mask[random.range(0, 7)] = 1;
      end
      if (kind >= 75) begin
        mask[random.range(0, 7)] = 1;
      end
      value = 8'(random.next()) & mask;
      return make_entry(8'(random.next()) & 8'(random.next()), 8'(random.next()) & 8'(random.next()),
                        5'(random.range(0, states - 1)), 5'(random.range(0, states - 1)), mask, value,
                        7'(random.range(0, 127)), random.chance(20));
    endfunction

    // An entry that the traffic never reaches, for writes during traffic.
    function void unused_location(output int space, output int address);
      space = SPACE_TABLE + random.range(0, GROUPS - 1);
      address = random.range(states, 31) * 16 + random.range(0, 15);
    endfunction

    function int unused_byte();
      int value;
      bit found;
      found = 1;
      while (found) begin
        value = random.range(0, 255);
        found = 0;
        foreach (alphabet[position]) begin
          if (alphabet[position] == value) begin
            found = 1;
          end
        end
      end
      return value;
    endfunction

    function bit [51:0] draw_context();
      bit [51:0] flow_context;
      for (int group = 0; group < GROUPS; group++) begin
        flow_context[GROUP_BITS * group +: 5] = 5'(random.range(0, states - 1));
        flow_context[GROUP_BITS * group + 5 +: 8] = 8'(random.next());
      end
      return flow_context;
    endfunction

    function void draw_payload(int length, ref byte unsigned payload[$]);
      payload.delete();
      for (int position = 0; position < length; position++) begin
        payload.push_back(alphabet[random.range(0, alphabet.size() - 1)]);
      end
    endfunction
  endclass

  // RING PACKET
  class rxe_packet;
    bit [15:0] frames[$];
    int spacing;
    int identifier;
    bit may_ignore;
  endclass

  // FLOW
  class rxe_flow;
    int number;
    bit [51:0] flow_context;
    bit in_flight;
    int segments;
  endclass

endpackage
