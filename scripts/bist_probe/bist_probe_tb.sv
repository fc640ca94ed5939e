`timescale 1ns / 1ps

module rxe_bist_probe_tb;
  import rxe_pkg::CLUSTERS;
  import rxe_pkg::GROUPS;

  rxe_tb bench ();

  // MACRO BIST ENABLES
  // A_BIST_EN of a macro switches every one of its ports to the BIST side, so it is high
  // exactly while the BIST holds that macro.
  logic [CLUSTERS-1:0][GROUPS:0] bist_enable;

`define RXE_BIST_PROBE(index, name) \
  assign bist_enable[index][0] = bench.dut.name.u_classifier.u_class_map.u_macro.A_BIST_EN; \
  assign bist_enable[index][1] = bench.dut.name.g_lane[0].u_lane.u_table.u_macro.A_BIST_EN; \
  assign bist_enable[index][2] = bench.dut.name.g_lane[1].u_lane.u_table.u_macro.A_BIST_EN; \
  assign bist_enable[index][3] = bench.dut.name.g_lane[2].u_lane.u_table.u_macro.A_BIST_EN; \
  assign bist_enable[index][4] = bench.dut.name.g_lane[3].u_lane.u_table.u_macro.A_BIST_EN;

  `RXE_BIST_PROBE(0, u_cluster0)
  `RXE_BIST_PROBE(1, u_cluster1)
  `RXE_BIST_PROBE(2, u_cluster2)
  `RXE_BIST_PROBE(3, u_cluster3)
`undef RXE_BIST_PROBE

  // INGRESS WHILE HELD
  // A port with TREADY high takes any first beat offered to it, so TREADY is watched, not only
  // the handshakes that the bench happens to make.
  longint cycle = 0;
  longint held_cycles = 0;
  longint ready_cycles = 0;
  longint accepted_beats = 0;
  longint last_fall = -1;
  longint last_held = -1;
  longint first_ready = -1;
  bit enable_before = 0;

  always @(posedge bench.clk) begin
    bit held;
    bit ready;
    cycle <= cycle + 1;
    held = |bist_enable;
    ready = bench.s_tready[0] || bench.s_tready[1];
    if (held) begin
      held_cycles++;
      last_held = cycle;
      if (ready) begin
        ready_cycles++;
        if (ready_cycles <= 10) begin
          $display("PROBE ready while held: cycle %0d (%0.1f ns), s0_axis_tready %b s1_axis_tready %b, BIST enables %h",
                   cycle, $realtime, bench.s_tready[0], bench.s_tready[1], bist_enable);
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (bench.s_tvalid[port] && bench.s_tready[port]) begin
          accepted_beats++;
        end
      end
    end
    if (!bench.mbist_en && enable_before) begin
      last_fall = cycle;
      first_ready = -1;
    end
    if (last_fall >= 0 && first_ready < 0 && ready) begin
      first_ready = cycle;
    end
    enable_before = bench.mbist_en;
  end

  // MACRO FAULT
  // Bit 37 of the lane 2 table's read data is held at 1 in the named cluster, so March C- fails
  // on every read of 0 there.
  int stuck_cluster = -1;

  initial begin
    void'($value$plusargs("stuck_cluster=%d", stuck_cluster));
    case (stuck_cluster)
      -1: ;
      0: force bench.dut.u_cluster0.g_lane[2].u_lane.u_table.u_macro.A_DOUT[37] = 1'b1;
      1: force bench.dut.u_cluster1.g_lane[2].u_lane.u_table.u_macro.A_DOUT[37] = 1'b1;
      2: force bench.dut.u_cluster2.g_lane[2].u_lane.u_table.u_macro.A_DOUT[37] = 1'b1;
      3: force bench.dut.u_cluster3.g_lane[2].u_lane.u_table.u_macro.A_DOUT[37] = 1'b1;
      default: $display("PROBE ERROR no cluster %0d", stuck_cluster);
    endcase
  end

  // LATE FAIL SYNCHRONIZER
  // A two-flop synchronizer may pass a level one ring cycle later than its neighbour when its
  // first flop goes metastable. With +fail_lag=N the MBIST_FAIL bit of STATUS, in the top and
  // in every cluster, rises N ring cycles after the synchronizer would give it, and MBIST_DONE
  // keeps its own time.
  int fail_lag = 0;
  int lagged_rises = 0;

  initial begin
    void'($value$plusargs("fail_lag=%d", fail_lag));
  end

// The rise that the release lets through is the delayed one, so it is let pass.
`define RXE_FAIL_LAG(index, clock, bit_name) \
  always @(posedge bit_name) begin \
    if (fail_lag > 0 && !delayed[index]) begin \
      force bit_name = 1'b0; \
      lagged_rises++; \
      delayed[index] = 1; \
      repeat (fail_lag) @(posedge clock); \
      release bit_name; \
    end else begin \
      delayed[index] = 0; \
    end \
  end

  bit delayed [CLUSTERS + 1];

  `RXE_FAIL_LAG(4, bench.dut.u_ring_head.ring_clock, bench.dut.u_ring_head.u_status_sync.q[1])
  `RXE_FAIL_LAG(0, bench.dut.u_cluster0.u_ring_node.ring_clock, bench.dut.u_cluster0.u_ring_node.u_bist_sync.q[1])
  `RXE_FAIL_LAG(1, bench.dut.u_cluster1.u_ring_node.ring_clock, bench.dut.u_cluster1.u_ring_node.u_bist_sync.q[1])
  `RXE_FAIL_LAG(2, bench.dut.u_cluster2.u_ring_node.ring_clock, bench.dut.u_cluster2.u_ring_node.u_bist_sync.q[1])
  `RXE_FAIL_LAG(3, bench.dut.u_cluster3.u_ring_node.ring_clock, bench.dut.u_cluster3.u_ring_node.u_bist_sync.q[1])
`undef RXE_FAIL_LAG

  // SUMMARY
  final begin
    $display("PROBE held %0d cycles, TREADY high in %0d of them, %0d beats accepted", held_cycles, ready_cycles,
             accepted_beats);
    $display("PROBE mbist_en fell at cycle %0d, macros last held at %0d, TREADY first high at %0d", last_fall, last_held,
             first_ready);
    $display("PROBE stuck cluster %0d, fail lag %0d ring cycles over %0d rises", stuck_cluster, fail_lag, lagged_rises);
  end
endmodule
