// AXI4-Stream ingress port with a two-beat queue behind a registered TREADY.
module rxe_ingress
  import rxe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic [31:0]             s_axis_tdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]              s_axis_tkeep,       // bit 0 is always set
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    s_axis_tlast,
  input  logic [CONTEXT_BITS-1:0] s_axis_tuser,

  input  logic                    hold,               // memory BIST asked for or running
  input  logic [2:0]              chosen_target,
  input  logic                    first_allowed_next, // a first beat may be taken next cycle
  input  logic [TAG_BITS-1:0]     tag,
  output logic                    accept_first,

  output logic                    head_valid,
  output logic [2:0]              head_target,
  output logic                    head_first,
  output logic                    head_last,
  output logic [1:0]              head_bytes,
  output logic [31:0]             head_data,
  output logic [CONTEXT_BITS-1:0] head_context,
  output logic [TAG_BITS-1:0]     head_tag,
  input  logic                    head_take
);

  typedef struct packed {
    logic [2:0]              target;
    logic                    first;
    logic                    last;
    logic [1:0]              bytes;
    logic [31:0]             data;
  } beat_t;

  typedef struct packed {
    logic [CONTEXT_BITS-1:0] flow_context;
    logic [TAG_BITS-1:0]     tag;
  } start_t;

  logic  ready_q;
  logic  accept_beat;
  logic  first_expected_q;
  logic  first_expected_d;
  logic  [2:0] segment_target_q;
  logic  head_valid_q;
  logic  head_valid_d;
  logic  skid_valid_q;
  logic  skid_valid_d;
  beat_t head_q;
  beat_t skid_q;
  beat_t incoming;
  start_t head_start_q;
  start_t skid_start_q;
  start_t incoming_start;
  logic  head_from_input;
  logic  head_from_skid;
  logic  skid_load;
  logic  head_clk;
  logic  skid_clk;
  logic  head_start_clk;
  logic  skid_start_clk;

  // HANDSHAKE
  // A BIST request closes the port to new segments from the edge that sees it, but a
  // segment already started keeps its port open to its TLAST beat, since the block
  // drains before the pass and cannot drain a segment that never ends.
  assign s_axis_tready = ready_q && !(hold && first_expected_q);
  assign accept_beat = s_axis_tvalid && s_axis_tready;
  assign accept_first = accept_beat && first_expected_q;

  // INCOMING BEAT
  always_comb begin
    incoming.target = first_expected_q ? chosen_target : segment_target_q;
    incoming.first = first_expected_q;
    incoming.last = s_axis_tlast;
    if (s_axis_tkeep[3]) begin
      incoming.bytes = 2'd3;
    end else if (s_axis_tkeep[2]) begin
      incoming.bytes = 2'd2;
    end else if (s_axis_tkeep[1]) begin
      incoming.bytes = 2'd1;
    end else begin
      incoming.bytes = 2'd0;
    end
    incoming.data = s_axis_tdata;
  end

  assign incoming_start.flow_context = s_axis_tuser;
  assign incoming_start.tag = tag;

  // QUEUE CONTROL
  assign head_from_skid = head_take && skid_valid_q;
  assign head_from_input = accept_beat && (!head_valid_q || (head_take && !skid_valid_q));
  assign skid_load = accept_beat && !head_from_input;

  always_comb begin
    head_valid_d = head_valid_q;
    if (head_from_skid || head_from_input) begin
      head_valid_d = 1'b1;
    end else if (head_take) begin
      head_valid_d = 1'b0;
    end
  end

  always_comb begin
    skid_valid_d = skid_valid_q;
    if (skid_load) begin
      skid_valid_d = 1'b1;
    end else if (head_from_skid) begin
      skid_valid_d = 1'b0;
    end
  end

  always_comb begin
    first_expected_d = first_expected_q;
    if (accept_beat) begin
      first_expected_d = s_axis_tlast;
    end
  end

  // CONTROL FLOPS
  // TREADY is computed one cycle ahead from the queue's next state, so a beat
  // taken while it is high always finds a free place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      first_expected_q <= 1'b1;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= !(head_valid_d && skid_valid_d) && (!first_expected_d || first_allowed_next);
      first_expected_q <= first_expected_d;
      head_valid_q <= head_valid_d;
      skid_valid_q <= skid_valid_d;
    end
  end

  // BEAT CLOCKS
  // Each enable covers every load of its registers from TVALID and the queue flops
  // alone, because the take from dispatch settles too late for a gate. The
  // registers keep their load conditions, so an edge without a load changes nothing.
  rxe_clock_gate u_head_gate (
    .clk(clk),
    .enable(accept_beat || skid_valid_q),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  rxe_clock_gate u_skid_gate (
    .clk(clk),
    .enable(accept_beat && head_valid_q),
    .test_enable(test_mode),
    .gated_clk(skid_clk)
  );

  rxe_clock_gate u_head_start_gate (
    .clk(clk),
    .enable(accept_first || (skid_valid_q && skid_q.first)),
    .test_enable(test_mode),
    .gated_clk(head_start_clk)
  );

  rxe_clock_gate u_skid_start_gate (
    .clk(clk),
    .enable(accept_first && head_valid_q),
    .test_enable(test_mode),
    .gated_clk(skid_start_clk)
  );

  // BEAT REGISTERS
  always_ff @(posedge head_clk) begin
    if (head_from_skid) begin
      head_q <= skid_q;
    end else if (head_from_input) begin
      head_q <= incoming;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_q <= incoming;
    end
  end

  // Context and tag load only with a first beat, because they are wide and idle
  // for the rest of the segment.
  always_ff @(posedge head_start_clk) begin
    if (accept_first) begin
      segment_target_q <= chosen_target;
    end
  end

  always_ff @(posedge head_start_clk) begin
    if (head_from_skid && skid_q.first) begin
      head_start_q <= skid_start_q;
    end else if (head_from_input && first_expected_q) begin
      head_start_q <= incoming_start;
    end
  end

  always_ff @(posedge skid_start_clk) begin
    if (skid_load && first_expected_q) begin
      skid_start_q <= incoming_start;
    end
  end

  // HEAD OUTPUTS
  assign head_valid = head_valid_q;
  assign head_target = head_q.target;
  assign head_first = head_q.first;
  assign head_last = head_q.last;
  assign head_bytes = head_q.bytes;
  assign head_data = head_q.data;
  assign head_context = head_start_q.flow_context;
  assign head_tag = head_start_q.tag;

endmodule
