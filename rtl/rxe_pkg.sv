// Sizes and field positions shared by every Rothesay-RXE unit.
package rxe_pkg;

  // SIZING
  localparam int PAYLOAD_BYTES = 96;                 // flow buffer of one context
  localparam int SEGMENT_BYTES = PAYLOAD_BYTES / 2;  // longest segment that always finds room in its context's buffer
  localparam int BUFFER_WORDS = PAYLOAD_BYTES / 4;
  localparam int SEGMENT_WORDS = SEGMENT_BYTES / 4;
  localparam int CLUSTERS = 4;
  localparam int FLOWS = 2;
  localparam int CONTEXTS = CLUSTERS * FLOWS;
  localparam int GROUPS = 4;
  localparam int ROB_ENTRIES = 32;
  localparam int TAG_BITS = 5;

  // CONTEXT AND VERDICT
  localparam int STATE_BITS = 5;
  localparam int FLAG_BITS = 8;
  localparam int GROUP_BITS = STATE_BITS + FLAG_BITS;
  localparam int CONTEXT_BITS = GROUPS * GROUP_BITS;  // 52
  localparam int CLASS_BITS = 4;
  localparam int RULE_BITS = 7;

  // TRANSITION ENTRY
  localparam int ENTRY_BITS = 64;
  localparam int TABLE_ADDR_BITS = STATE_BITS + CLASS_BITS;
  localparam int SET_LSB = 0;
  localparam int CLEAR_LSB = 8;
  localparam int DEFAULT_LSB = 19;
  localparam int ALTERNATIVE_LSB = 24;
  localparam int MASK_LSB = 29;
  localparam int VALUE_LSB = 37;
  localparam int RULE_LSB = 45;
  localparam int REPORT_BIT = 52;

  // RING
  localparam int NODE_TOP = 4;
  localparam int NODE_BROADCAST = 7;
  localparam int SPACE_REGISTERS = 0;
  localparam int SPACE_CLASS = 1;
  localparam int SPACE_TABLE0 = 2;
  localparam int SPACE_FETCH = 7;

endpackage
