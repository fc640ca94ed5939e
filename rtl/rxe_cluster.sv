// Scan cluster: two flow contexts scanned against four rule groups.
module rxe_cluster
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [1:0] node_id,

  // DISPATCH
  input  logic disp_valid,
  input  logic disp_flow,
  input  logic disp_first,
  input  logic disp_last,
  input  logic [1:0] disp_bytes,
  input  logic [31:0] disp_data,
  input  logic [CONTEXT_BITS-1:0] disp_context,
  input  logic [TAG_BITS-1:0] disp_tag,

  // CREDITS AND VERDICTS
  output logic cred_valid,
  output logic cred_flow,
  output logic vrd_valid,
  output logic vrd_flow,
  output logic [TAG_BITS-1:0] vrd_tag,
  output logic [31:0] vrd_data,
  output logic [CONTEXT_BITS-1:0] vrd_context,
  output logic busy,
  output logic wake,

  // RING
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail
);

  // INPUT REGISTERS
  logic in_valid_q;
  logic in_flow_q;
  logic in_first_q;
  logic in_last_q;
  logic [1:0] in_bytes_q;
  logic [31:0] in_data_q;
  logic [CONTEXT_BITS-1:0] in_context_q;
  logic [TAG_BITS-1:0] in_tag_q;
  logic mbist_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_flow_q <= 1'b0;
      in_first_q <= 1'b0;
      in_last_q <= 1'b0;
      in_bytes_q <= '0;
      mbist_en_q <= 1'b0;
    end else begin
      in_valid_q <= disp_valid;
      in_flow_q <= disp_flow;
      in_first_q <= disp_first;
      in_last_q <= disp_last;
      in_bytes_q <= disp_bytes;
      mbist_en_q <= mbist_en;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= disp_data;
    in_context_q <= disp_context;
    in_tag_q <= disp_tag;
  end

  // FLOW BUFFERS
  logic [FLOWS-1:0] take;
  logic [FLOWS-1:0] head_valid;
  logic [FLOWS-1:0][7:0] head_byte;
  logic [FLOWS-1:0] head_last;
  logic [FLOWS-1:0] credit;
  logic [FLOWS-1:0] context_next;
  logic [FLOWS-1:0][CONTEXT_BITS-1:0] segment_context;
  logic [FLOWS-1:0] verdict_next;
  logic [FLOWS-1:0][TAG_BITS-1:0] segment_tag;
  logic [FLOWS-1:0] flow_busy;

  for (genvar flow = 0; flow < FLOWS; flow++) begin : g_flow
    rxe_flow_buffer u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .write_valid(in_valid_q && (in_flow_q == 1'(flow))),
      .write_first(in_first_q),
      .write_last(in_last_q),
      .write_bytes(in_bytes_q),
      .write_data(in_data_q),
      .write_context(in_context_q),
      .write_tag(in_tag_q),
      .take(take[flow]),
      .head_valid(head_valid[flow]),
      .head_byte(head_byte[flow]),
      .head_last(head_last[flow]),
      .credit(credit[flow]),
      .context_next(context_next[flow]),
      .segment_context(segment_context[flow]),
      .verdict_next(verdict_next[flow]),
      .segment_tag(segment_tag[flow]),
      .busy(flow_busy[flow])
    );
  end

  // RING NODE
  logic command_valid;
  logic command_write;
  logic [2:0] command_space;
  logic [8:0] command_address;
  logic [63:0] command_data;
  logic command_done;
  logic [63:0] command_read_data;
  logic bist_done;
  logic bist_fail;
  logic [GROUPS:0] bist_fail_flags;
  logic bist_engaged;

  rxe_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .node_id(node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .wake(wake),
    .clk(clk),
    .rst_n(rst_n),
    .mbist_done(bist_done),
    .mbist_fail(bist_fail),
    .fail_flags(bist_fail_flags),
    .command_hold(bist_engaged),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_space(command_space),
    .command_address(command_address),
    .command_data(command_data),
    .command_done(command_done),
    .command_read_data(command_read_data)
  );

  // ACCESS REGISTER
  // The command is copied when it is taken, so the access never depends on the
  // holding register once it is in the pipeline.
  logic [2:0] access_space_q;
  logic access_write_q;
  logic [TABLE_ADDR_BITS-1:0] access_address_q;
  logic [ENTRY_BITS-1:0] access_data_q;

  always_ff @(posedge clk) begin
    if (command_valid) begin
      access_space_q <= command_space;
      access_write_q <= command_write;
      access_address_q <= command_address;
      access_data_q <= command_data;
    end
  end

  // CLASSIFIER
  logic slot_byte;
  logic slot_flow;
  logic slot_first;
  logic slot_last;
  logic [GROUPS-1:0] slot_access;
  logic [GROUPS*CLASS_BITS-1:0] slot_classes;
  logic class_done;
  logic [15:0] class_read_data;

  logic bist_enable;
  logic bist_table_select;
  logic bist_class_select;
  logic bist_write;
  logic bist_read;
  logic [TABLE_ADDR_BITS-1:0] bist_address;
  logic bist_data;
  logic bist_table_compare;
  logic bist_class_compare;
  logic bist_expect;
  logic [GROUPS-1:0] table_mismatch;
  logic class_mismatch;

  rxe_classifier u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_byte(head_byte),
    .head_last(head_last),
    .take(take),
    .access_valid(command_valid),
    .access_write(command_write),
    .access_space(command_space),
    .access_address(command_address[7:0]),
    .access_data(access_data_q[15:0]),
    .slot_byte(slot_byte),
    .slot_flow(slot_flow),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_access(slot_access),
    .slot_classes(slot_classes),
    .class_done(class_done),
    .class_read_data(class_read_data),
    .bist_enable(bist_enable),
    .bist_select(bist_class_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address[7:0]),
    .bist_data(bist_data),
    .bist_compare(bist_class_compare),
    .bist_expect(bist_expect),
    .bist_mismatch(class_mismatch)
  );

  always_comb begin
    context_next = '0;
    context_next[slot_flow] = slot_first;
  end

  // LANES
  logic [GROUPS-1:0] done_valid;
  logic [GROUPS-1:0] done_flow;
  logic [GROUPS-1:0][STATE_BITS-1:0] done_state;
  logic [GROUPS-1:0][FLAG_BITS-1:0] done_flags;
  logic [GROUPS-1:0] done_hit;
  logic [GROUPS-1:0][RULE_BITS-1:0] done_rule;
  logic [GROUPS-1:0] access_done;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] table_read_data;

  for (genvar group = 0; group < GROUPS; group++) begin : g_lane
    rxe_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .slot_byte(slot_byte),
      .slot_flow(slot_flow),
      .slot_first(slot_first),
      .slot_last(slot_last),
      .slot_class(slot_classes[CLASS_BITS * group +: CLASS_BITS]),
      .slot_context(segment_context[slot_flow][GROUP_BITS * group +: GROUP_BITS]),
      .slot_access(slot_access[group]),
      .access_write(access_write_q),
      .access_address(access_address_q),
      .access_data(access_data_q),
      .done_valid(done_valid[group]),
      .done_flow(done_flow[group]),
      .done_state(done_state[group]),
      .done_flags(done_flags[group]),
      .done_hit(done_hit[group]),
      .done_rule(done_rule[group]),
      .access_done(access_done[group]),
      .read_data(table_read_data[group]),
      .bist_enable(bist_enable),
      .bist_select(bist_table_select),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_compare(bist_table_compare),
      .bist_expect(bist_expect),
      .bist_mismatch(table_mismatch[group])
    );
  end

  // RING ACCESS RESULT
  logic [1:0] access_lane;

  assign access_lane = 2'(access_space_q - 3'(SPACE_TABLE0));
  assign command_done = class_done || (|access_done);
  assign command_read_data = class_done ? {48'd0, class_read_data} : table_read_data[access_lane];

  // VERDICT BUILDER
  // The four lanes run in step, so lane 0 stands for all of them in valid and flow.
  rxe_verdict_builder u_verdict_builder (
    .clk(clk),
    .rst_n(rst_n),
    .done_valid(done_valid[0]),
    .done_flow(done_flow[0]),
    .done_state(done_state),
    .done_flags(done_flags),
    .done_hit(done_hit),
    .done_rule(done_rule),
    .segment_tag(segment_tag),
    .verdict_next(verdict_next),
    .vrd_valid(vrd_valid),
    .vrd_flow(vrd_flow),
    .vrd_tag(vrd_tag),
    .vrd_data(vrd_data),
    .vrd_context(vrd_context)
  );

  // BIST
  // A ring access waits in the node while BIST is asked for or holds the macros, and
  // a pass starts only once the access in the pipeline is done, so the two never
  // meet at a macro.
  logic access_open_q;
  logic bist_request;
  logic bist_holding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_open_q <= 1'b0;
    end else if (command_valid) begin
      access_open_q <= 1'b1;
    end else if (command_done) begin
      access_open_q <= 1'b0;
    end
  end

  assign bist_request = mbist_en_q && !command_valid && !access_open_q;
  assign bist_engaged = mbist_en_q || bist_holding;

  rxe_bist_ctrl u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_en(bist_request),
    .holding(bist_holding),
    .bist_enable(bist_enable),
    .table_select(bist_table_select),
    .class_select(bist_class_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .table_compare(bist_table_compare),
    .class_compare(bist_class_compare),
    .compare_expect(bist_expect),
    .table_mismatch(table_mismatch),
    .class_mismatch(class_mismatch),
    .mbist_done(bist_done),
    .mbist_fail(bist_fail),
    .fail_flags(bist_fail_flags)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cred_valid <= 1'b0;
      cred_flow <= 1'b0;
      busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      cred_valid <= |credit;
      cred_flow <= credit[1];
      busy <= (|flow_busy) || bist_engaged;
      mbist_done <= bist_done;
      mbist_fail <= bist_fail;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
