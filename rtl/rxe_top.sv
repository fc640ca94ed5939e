// Rothesay-RXE block: ingress, dispatch, reorder and egress around four scan clusters.
module rxe_top
  import rxe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    s0_axis_tvalid,
  output logic                    s0_axis_tready,
  input  logic [31:0]             s0_axis_tdata,
  input  logic [3:0]              s0_axis_tkeep,
  input  logic                    s0_axis_tlast,
  input  logic [CONTEXT_BITS-1:0] s0_axis_tuser,

  input  logic                    s1_axis_tvalid,
  output logic                    s1_axis_tready,
  input  logic [31:0]             s1_axis_tdata,
  input  logic [3:0]              s1_axis_tkeep,
  input  logic                    s1_axis_tlast,
  input  logic [CONTEXT_BITS-1:0] s1_axis_tuser,

  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic [31:0]             m_axis_tdata,
  output logic [CONTEXT_BITS-1:0] m_axis_tuser,
  output logic                    m_axis_tlast,

  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ring_in_valid,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic [15:0]             ring_out_data,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,
  input  logic                    mbist_en,
  output logic                    mbist_done,
  output logic                    mbist_fail
);

  // RESETS AND CONFIGURATION
  logic                                  core_rst_n;
  logic                                  ring_sync_rst_n;
  logic                                  ring_clock;
  logic [CLUSTERS-1:0]                   dispatch_enable;
  logic [CLUSTERS-1:0]                   gate_force;

  // INGRESS TO DISPATCH
  logic [1:0]                            accept_first;
  logic [1:0][2:0]                       chosen_target;
  logic [1:0]                            first_allowed_next;
  logic                                  room_next;
  logic [1:0][TAG_BITS-1:0]              allocate_tag;
  logic [1:0]                            head_valid;
  logic [1:0][2:0]                       head_target;
  logic [1:0]                            head_first;
  logic [1:0]                            head_last;
  logic [1:0][1:0]                       head_bytes;
  logic [1:0][31:0]                      head_data;
  logic [1:0][CONTEXT_BITS-1:0]          head_context;
  logic [1:0][TAG_BITS-1:0]              head_tag;
  logic [1:0]                            head_take;
  logic                                  bist_active;

  // DISPATCH TO BOUNDARY
  logic [CLUSTERS-1:0]                   send_valid;
  logic [CLUSTERS-1:0]                   send_flow;
  logic [CLUSTERS-1:0]                   send_first;
  logic [CLUSTERS-1:0]                   send_last;
  logic [CLUSTERS-1:0][1:0]              send_bytes;
  logic [CLUSTERS-1:0][31:0]             send_data;
  logic [CLUSTERS-1:0][CONTEXT_BITS-1:0] send_context;
  logic [CLUSTERS-1:0][TAG_BITS-1:0]     send_tag;

  // BOUNDARY TO TOP
  logic [CLUSTERS-1:0]                   credit_valid;
  logic [CLUSTERS-1:0]                   credit_flow;
  logic [CLUSTERS-1:0]                   verdict_valid;
  logic [CLUSTERS-1:0]                   verdict_flow;
  logic [CLUSTERS-1:0][TAG_BITS-1:0]     verdict_tag;
  logic [CLUSTERS-1:0][31:0]             verdict_data;
  logic [CLUSTERS-1:0][CONTEXT_BITS-1:0] verdict_context;
  logic [CLUSTERS-1:0]                   credit_seen;
  logic [CLUSTERS-1:0]                   verdict_seen;

  // CLOCK CONTROL
  logic [CLUSTERS-1:0]                   work_raise;
  logic [CLUSTERS-1:0]                   work_pending;
  logic [CLUSTERS-1:0]                   cluster_wake;
  logic [CLUSTERS-1:0]                   cluster_clk;
  logic [CLUSTERS-1:0]                   gate_enable;
  logic [CLUSTERS-1:0]                   clock_ran;

  // REORDER AND EGRESS
  logic                                  head_complete;
  logic [31:0]                           oldest_data;
  logic [CONTEXT_BITS-1:0]               oldest_context;
  logic                                  head_release;
  logic [TAG_BITS:0]                     entries_used;

  // BIST
  logic                                  cluster_mbist_en;
  logic [CLUSTERS-1:0]                   cluster_done;
  logic [CLUSTERS-1:0]                   cluster_fail;
  logic [CLUSTERS-1:0]                   fail_flags;

  // CLUSTER PINS
  logic [CLUSTERS-1:0]                   disp_valid;
  logic [CLUSTERS-1:0]                   disp_flow;
  logic [CLUSTERS-1:0]                   disp_first;
  logic [CLUSTERS-1:0]                   disp_last;
  logic [CLUSTERS-1:0][1:0]              disp_bytes;
  logic [CLUSTERS-1:0][31:0]             disp_data;
  logic [CLUSTERS-1:0][CONTEXT_BITS-1:0] disp_context;
  logic [CLUSTERS-1:0][TAG_BITS-1:0]     disp_tag;
  logic [CLUSTERS-1:0]                   cred_valid;
  logic [CLUSTERS-1:0]                   cred_flow;
  logic [CLUSTERS-1:0]                   vrd_valid;
  logic [CLUSTERS-1:0]                   vrd_flow;
  logic [CLUSTERS-1:0][TAG_BITS-1:0]     vrd_tag;
  logic [CLUSTERS-1:0][31:0]             vrd_data;
  logic [CLUSTERS-1:0][CONTEXT_BITS-1:0] vrd_context;
  logic [CLUSTERS-1:0]                   cluster_busy;     // read only by the BIST sequencer

  // RING
  logic [CLUSTERS:0]                     ring_valid;
  logic [CLUSTERS:0][15:0]               ring_data;

  // RING HEAD, RESETS AND TOP REGISTERS
  rxe_ring_head u_ring_head (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .ring_sync_rst_n(ring_sync_rst_n),
    .ring_clock(ring_clock),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .dispatch_enable(dispatch_enable),
    .gate_force(gate_force),
    .gate_enable(gate_enable),
    .entries_used(entries_used),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .fail_flags(fail_flags)
  );

  // INGRESS
  rxe_ingress u_ingress0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .s_axis_tvalid(s0_axis_tvalid),
    .s_axis_tready(s0_axis_tready),
    .s_axis_tdata(s0_axis_tdata),
    .s_axis_tkeep(s0_axis_tkeep),
    .s_axis_tlast(s0_axis_tlast),
    .s_axis_tuser(s0_axis_tuser),
    .hold(bist_active),
    .chosen_target(chosen_target[0]),
    .first_allowed_next(first_allowed_next[0]),
    .tag(allocate_tag[0]),
    .accept_first(accept_first[0]),
    .head_valid(head_valid[0]),
    .head_target(head_target[0]),
    .head_first(head_first[0]),
    .head_last(head_last[0]),
    .head_bytes(head_bytes[0]),
    .head_data(head_data[0]),
    .head_context(head_context[0]),
    .head_tag(head_tag[0]),
    .head_take(head_take[0])
  );

  rxe_ingress u_ingress1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .s_axis_tvalid(s1_axis_tvalid),
    .s_axis_tready(s1_axis_tready),
    .s_axis_tdata(s1_axis_tdata),
    .s_axis_tkeep(s1_axis_tkeep),
    .s_axis_tlast(s1_axis_tlast),
    .s_axis_tuser(s1_axis_tuser),
    .hold(bist_active),
    .chosen_target(chosen_target[1]),
    .first_allowed_next(first_allowed_next[1]),
    .tag(allocate_tag[1]),
    .accept_first(accept_first[1]),
    .head_valid(head_valid[1]),
    .head_target(head_target[1]),
    .head_first(head_first[1]),
    .head_last(head_last[1]),
    .head_bytes(head_bytes[1]),
    .head_data(head_data[1]),
    .head_context(head_context[1]),
    .head_tag(head_tag[1]),
    .head_take(head_take[1])
  );

  // DISPATCH
  rxe_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .dispatch_enable(dispatch_enable),
    .accept_first(accept_first),
    .chosen_target(chosen_target),
    .first_allowed_next(first_allowed_next),
    .room_next(room_next),
    .head_valid(head_valid),
    .head_target(head_target),
    .head_first(head_first),
    .head_last(head_last),
    .head_bytes(head_bytes),
    .head_data(head_data),
    .head_context(head_context),
    .head_tag(head_tag),
    .head_take(head_take),
    .send_valid(send_valid),
    .send_flow(send_flow),
    .send_first(send_first),
    .send_last(send_last),
    .send_bytes(send_bytes),
    .send_data(send_data),
    .send_context(send_context),
    .send_tag(send_tag),
    .credit_valid(credit_seen),
    .credit_flow(credit_flow),
    .verdict_valid(verdict_seen),
    .verdict_flow(verdict_flow),
    .work_raise(work_raise),
    .work_pending(work_pending)
  );

  // A boundary register keeps its last value while its gate is closed, so a
  // return counts only when the gate let the edge through.
  assign credit_seen = credit_valid & clock_ran;
  assign verdict_seen = verdict_valid & clock_ran;

  // REORDER BUFFER
  rxe_reorder u_reorder (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .allocate(accept_first),
    .allocate_tag(allocate_tag),
    .room_next(room_next),
    .write_valid(verdict_seen),
    .write_tag(verdict_tag),
    .write_data(verdict_data),
    .write_context(verdict_context),
    .head_complete(head_complete),
    .head_data(oldest_data),
    .head_context(oldest_context),
    .head_release(head_release),
    .egress_holding(m_axis_tvalid),
    .entries_used(entries_used)
  );

  // EGRESS
  rxe_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .head_complete(head_complete),
    .head_data(oldest_data),
    .head_context(oldest_context),
    .head_release(head_release),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  // CLOCK GATES
  rxe_clock_control u_clock_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .work_raise(work_raise),
    .work_pending(work_pending),
    .wake(cluster_wake),
    .bist_active(bist_active),
    .gate_force(gate_force),
    .cluster_clk(cluster_clk),
    .gate_enable(gate_enable),
    .clock_ran(clock_ran)
  );

  // BIST
  rxe_bist_sequencer u_bist_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .mbist_en(mbist_en),
    .work_pending(work_pending),
    .cluster_mbist_en(cluster_mbist_en),
    .cluster_busy(cluster_busy),
    .cluster_done(cluster_done),
    .cluster_fail(cluster_fail),
    .bist_active(bist_active),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .fail_flags(fail_flags)
  );

  // BOUNDARY REGISTERS
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_boundary
    rxe_boundary u_boundary (
      .clk(cluster_clk[k]),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .send_valid(send_valid[k]),
      .send_flow(send_flow[k]),
      .send_first(send_first[k]),
      .send_last(send_last[k]),
      .send_bytes(send_bytes[k]),
      .send_data(send_data[k]),
      .send_context(send_context[k]),
      .send_tag(send_tag[k]),
      .disp_valid(disp_valid[k]),
      .disp_flow(disp_flow[k]),
      .disp_first(disp_first[k]),
      .disp_last(disp_last[k]),
      .disp_bytes(disp_bytes[k]),
      .disp_data(disp_data[k]),
      .disp_context(disp_context[k]),
      .disp_tag(disp_tag[k]),
      .cred_valid(cred_valid[k]),
      .cred_flow(cred_flow[k]),
      .vrd_valid(vrd_valid[k]),
      .vrd_flow(vrd_flow[k]),
      .vrd_tag(vrd_tag[k]),
      .vrd_data(vrd_data[k]),
      .vrd_context(vrd_context[k]),
      .credit_valid(credit_valid[k]),
      .credit_flow(credit_flow[k]),
      .verdict_valid(verdict_valid[k]),
      .verdict_flow(verdict_flow[k]),
      .verdict_tag(verdict_tag[k]),
      .verdict_data(verdict_data[k]),
      .verdict_context(verdict_context[k])
    );
  end

  // CLUSTERS
  rxe_cluster u_cluster0 (
    .clk(cluster_clk[0]),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .node_id(2'd0),
    .disp_valid(disp_valid[0]),
    .disp_flow(disp_flow[0]),
    .disp_first(disp_first[0]),
    .disp_last(disp_last[0]),
    .disp_bytes(disp_bytes[0]),
    .disp_data(disp_data[0]),
    .disp_context(disp_context[0]),
    .disp_tag(disp_tag[0]),
    .cred_valid(cred_valid[0]),
    .cred_flow(cred_flow[0]),
    .vrd_valid(vrd_valid[0]),
    .vrd_flow(vrd_flow[0]),
    .vrd_tag(vrd_tag[0]),
    .vrd_data(vrd_data[0]),
    .vrd_context(vrd_context[0]),
    .busy(cluster_busy[0]),
    .wake(cluster_wake[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .mbist_en(cluster_mbist_en),
    .mbist_done(cluster_done[0]),
    .mbist_fail(cluster_fail[0])
  );

  rxe_cluster u_cluster1 (
    .clk(cluster_clk[1]),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .node_id(2'd1),
    .disp_valid(disp_valid[1]),
    .disp_flow(disp_flow[1]),
    .disp_first(disp_first[1]),
    .disp_last(disp_last[1]),
    .disp_bytes(disp_bytes[1]),
    .disp_data(disp_data[1]),
    .disp_context(disp_context[1]),
    .disp_tag(disp_tag[1]),
    .cred_valid(cred_valid[1]),
    .cred_flow(cred_flow[1]),
    .vrd_valid(vrd_valid[1]),
    .vrd_flow(vrd_flow[1]),
    .vrd_tag(vrd_tag[1]),
    .vrd_data(vrd_data[1]),
    .vrd_context(vrd_context[1]),
    .busy(cluster_busy[1]),
    .wake(cluster_wake[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .mbist_en(cluster_mbist_en),
    .mbist_done(cluster_done[1]),
    .mbist_fail(cluster_fail[1])
  );

  rxe_cluster u_cluster2 (
    .clk(cluster_clk[2]),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .node_id(2'd2),
    .disp_valid(disp_valid[2]),
    .disp_flow(disp_flow[2]),
    .disp_first(disp_first[2]),
    .disp_last(disp_last[2]),
    .disp_bytes(disp_bytes[2]),
    .disp_data(disp_data[2]),
    .disp_context(disp_context[2]),
    .disp_tag(disp_tag[2]),
    .cred_valid(cred_valid[2]),
    .cred_flow(cred_flow[2]),
    .vrd_valid(vrd_valid[2]),
    .vrd_flow(vrd_flow[2]),
    .vrd_tag(vrd_tag[2]),
    .vrd_data(vrd_data[2]),
    .vrd_context(vrd_context[2]),
    .busy(cluster_busy[2]),
    .wake(cluster_wake[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .mbist_en(cluster_mbist_en),
    .mbist_done(cluster_done[2]),
    .mbist_fail(cluster_fail[2])
  );

  rxe_cluster u_cluster3 (
    .clk(cluster_clk[3]),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .node_id(2'd3),
    .disp_valid(disp_valid[3]),
    .disp_flow(disp_flow[3]),
    .disp_first(disp_first[3]),
    .disp_last(disp_last[3]),
    .disp_bytes(disp_bytes[3]),
    .disp_data(disp_data[3]),
    .disp_context(disp_context[3]),
    .disp_tag(disp_tag[3]),
    .cred_valid(cred_valid[3]),
    .cred_flow(cred_flow[3]),
    .vrd_valid(vrd_valid[3]),
    .vrd_flow(vrd_flow[3]),
    .vrd_tag(vrd_tag[3]),
    .vrd_data(vrd_data[3]),
    .vrd_context(vrd_context[3]),
    .busy(cluster_busy[3]),
    .wake(cluster_wake[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .mbist_en(cluster_mbist_en),
    .mbist_done(cluster_done[3]),
    .mbist_fail(cluster_fail[3])
  );

  // RING TAIL
  rxe_ring_tail u_ring_tail (
    .ring_clock(ring_clock),
    .ring_rst_n(ring_sync_rst_n),
    .ring_in_valid(ring_valid[CLUSTERS]),
    .ring_in_data(ring_data[CLUSTERS]),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

endmodule
