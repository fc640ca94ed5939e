`timescale 1ns / 1ps

module rxe_latency_tb;
  import rxe_pkg::CLUSTERS;
  import rxe_pkg::FLOWS;
  import rxe_pkg::ROB_ENTRIES;
  import rxe_pkg::TAG_BITS;

  rxe_tb bench ();

  // CLUSTER PROBES
  logic [CLUSTERS-1:0] cluster_clk;
  logic [CLUSTERS-1:0][FLOWS-1:0] head_valid;
  logic [CLUSTERS-1:0][FLOWS-1:0] head_last;
  logic [CLUSTERS-1:0][FLOWS-1:0] take;
  logic [CLUSTERS-1:0] input_valid;
  logic [CLUSTERS-1:0] input_flow;
  logic [CLUSTERS-1:0] input_last;
  logic [CLUSTERS-1:0] verdict_valid;
  logic [CLUSTERS-1:0] verdict_flow;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] verdict_tag;

`define RXE_LATENCY_PROBE(index, name) \
  assign cluster_clk[index] = bench.dut.name.clk; \
  assign head_valid[index] = bench.dut.name.head_valid; \
  assign head_last[index] = bench.dut.name.head_last; \
  assign take[index] = bench.dut.name.take; \
  assign input_valid[index] = bench.dut.name.in_valid_q; \
  assign input_flow[index] = bench.dut.name.in_flow_q; \
  assign input_last[index] = bench.dut.name.in_last_q; \
  assign verdict_valid[index] = bench.dut.name.vrd_valid; \
  assign verdict_flow[index] = bench.dut.name.vrd_flow; \
  assign verdict_tag[index] = bench.dut.name.vrd_tag;

  `RXE_LATENCY_PROBE(0, u_cluster0)
  `RXE_LATENCY_PROBE(1, u_cluster1)
  `RXE_LATENCY_PROBE(2, u_cluster2)
  `RXE_LATENCY_PROBE(3, u_cluster3)
`undef RXE_LATENCY_PROBE

  // SETTINGS
  // The write probe takes the edge that writes a segment's last word into its buffer,
  // which comes before edge 0, so the measurement must then miss the limit.
  string probe = "head";
  int limit = rxe_model::LATENCY_CYCLES;

  initial begin
    void'($value$plusargs("latency_probe=%s", probe));
    void'($value$plusargs("latency_limit=%d", limit));
    if (probe != "head" && probe != "write") begin
      $display("LATENCY ERROR unknown probe %s", probe);
      $finish;
    end
  end

  // RESULTS
  longint cycle = 0;
  longint last_edge [CLUSTERS * FLOWS][$];
  longint tag_edge [ROB_ENTRIES];
  bit tag_known [ROB_ENTRIES];
  int histogram [int];
  int measured = 0;
  int waited = 0;
  int worst = -1;
  int over_limit = 0;
  int unmatched_verdicts = 0;
  int unmatched_releases = 0;
  int missing_tvalid = 0;

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
  end

  // LAST-BYTE EVENTS AND CLUSTER VERDICTS
  // Each cluster is sampled on the falling edge of its own gated clock, so a sample
  // holds the state after exactly one rising edge of that clock. The cycle count was
  // advanced by that same edge.
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster
    logic [FLOWS-1:0] held_last = '0;   // last byte at the head and not taken
    always @(negedge cluster_clk[k]) begin
      if (!bench.dut.core_rst_n) begin
        for (int flow = 0; flow < FLOWS; flow++) begin
          last_edge[FLOWS * k + flow].delete();
        end
        held_last = '0;
      end else begin
        for (int flow = 0; flow < FLOWS; flow++) begin
          if (probe == "write") begin
            if (input_valid[k] && input_flow[k] == 1'(flow) && input_last[k]) begin
              last_edge[FLOWS * k + flow].push_back(cycle + 1);
            end
          end else if (head_valid[k][flow] && head_last[k][flow] && !held_last[flow]) begin
            last_edge[FLOWS * k + flow].push_back(cycle);
          end
        end

        // Buffers release verdicts in segment order, so each verdict takes the oldest event.
        if (verdict_valid[k]) begin
          if (last_edge[FLOWS * k + verdict_flow[k]].size() == 0) begin
            unmatched_verdicts++;
          end else begin
            tag_edge[verdict_tag[k]] = last_edge[FLOWS * k + verdict_flow[k]].pop_front();
            tag_known[verdict_tag[k]] = 1;
          end
        end

        held_last = head_valid[k] & head_last[k] & ~take[k];
      end
    end
  end

  // RELEASES AND TVALID
  // A verdict counts only when it leaves the verdict store in the cycle after its
  // entry completes with TREADY high, since then no older verdict held it back.
  logic [ROB_ENTRIES-1:0] complete_before = '0;
  bit release_pending = 0;
  bit release_counts = 0;
  longint release_edge;

  always @(negedge bench.clk) begin
    int tag;
    int latency;

    if (release_pending) begin
      release_pending = 0;
      if (!bench.dut.m_axis_tvalid) begin
        missing_tvalid++;
      end else if (release_counts) begin
        latency = int'(cycle - release_edge);
        measured++;
        histogram[latency] = histogram.exists(latency) ? histogram[latency] + 1 : 1;
        if (latency > worst) begin
          worst = latency;
        end
        if (latency > limit) begin
          over_limit++;
          if (over_limit <= 10) begin
            $display("LATENCY MISS %0d cycles at cycle %0d (%0.1f ns)", latency, cycle, $realtime);
          end
        end
      end else begin
        waited++;
      end
    end

    if (bench.dut.core_rst_n && bench.dut.u_reorder.head_release) begin
      tag = int'(bench.dut.u_reorder.head_q[TAG_BITS-1:0]);
      release_pending = 1;
      release_counts = 0;
      if (!tag_known[tag]) begin
        unmatched_releases++;
      end else begin
        tag_known[tag] = 0;
        release_edge = tag_edge[tag];
        release_counts = bench.dut.m_axis_tready && !complete_before[tag];
      end
    end

    complete_before = bench.dut.u_reorder.complete_q;
  end

  // SUMMARY
  final begin
    int pending;
    pending = 0;
    foreach (last_edge[index]) begin
      pending += last_edge[index].size();
    end
    $display("LATENCY probe %s, limit %0d", probe, limit);
    foreach (histogram[latency]) begin
      $display("LATENCY histogram %0d cycles: %0d", latency, histogram[latency]);
    end
    $display("LATENCY measured %0d waited %0d worst %0d over %0d", measured, waited, worst, over_limit);
    $display("LATENCY unmatched verdicts %0d releases %0d, missing TVALID %0d, events without a verdict %0d",
             unmatched_verdicts, unmatched_releases, missing_tvalid, pending);
  end
endmodule
