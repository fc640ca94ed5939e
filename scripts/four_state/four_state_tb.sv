`timescale 1ns / 1ps

// Reset from unknown flops and memories, with control outputs watched for unknowns.
module four_state_tb;

`include "harness.svh"
`include "gates.svh"

  int reset_cycles = 16;
  int run_cycles = 200;
  bit checking = 1'b0;
  realtime first_unknown[CONTROLS];
  int unknown_edges[CONTROLS];
  int checked_edges = 0;
  int dispatch_enable = -1;  // written to the top after reset when given
  bit ready_seen = 1'b0;

  // CONTROL OUTPUTS
  // Sampled at both clocks' falling edges, away from the edges that move them.
  task automatic sample();
    logic [6:0] values;
    values = control_outputs();
    checked_edges++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(values[6 - index])) begin
        if (unknown_edges[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_edges[index]++;
      end
    end
  endtask

  always @(negedge clk) if (checking) sample();
  always @(negedge ring_clk) if (checking) sample();

  // CLOCK GATES
  // Sampled 1 ns after each rising core clock edge. A running gate's latch is closed then
  // and its output shows the latch, and a stopped gate's latch follows its enable.
  int gate_samples = 0;
  int gate_unknown[GATE_SLOTS];
  realtime gate_first_unknown[GATE_SLOTS];

  always @(posedge clk) begin
    if (checking) begin
      #1ns;
      gate_samples++;
      for (int gate = 0; gate < GATES; gate++) begin
        if ($isunknown({gate_latches[gate], gate_clocks[gate]})) begin
          if (gate_unknown[gate] == 0) begin
            gate_first_unknown[gate] = $realtime;
          end
          gate_unknown[gate]++;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("dispatch_enable=%d", dispatch_enable));
    idle_inputs();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    mbist_en = 1'b0;
    clocks_run = 1'b1;

    // RESET
    repeat (reset_cycles) @(negedge clk);
    repeat (2) @(negedge ring_clk);
    checking = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // RUN
    // From release 1.2 the top takes no segment until DISPATCH_ENABLE is written, so the
    // write comes first for the ports' state to depend on the dispatch and reorder logic.
    // It waits for both synchronized releases, since earlier frames would be lost.
`ifdef RXE_TOP
    if (dispatch_enable >= 0) begin
      fork
        begin
          repeat (4) @(negedge ring_clk);
          ring_write(3'd4, 9'd1, 16'(dispatch_enable));
        end
      join_none
    end
`endif
    repeat (run_cycles) begin
      @(negedge clk);
`ifdef RXE_TOP
      if (s0_axis_tready === 1'b1 && s1_axis_tready === 1'b1) ready_seen = 1'b1;
`endif
    end
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] == 0) begin
        $display("output %s: known", CONTROL_NAMES[index]);
      end else begin
        $display("output %s: unknown at %0d of %0d edges, first at %0.1f ns", CONTROL_NAMES[index],
                 unknown_edges[index], checked_edges, first_unknown[index] / 1ns);
      end
    end
    $display("gate samples: %0d", gate_samples);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_unknown[gate] == 0) begin
        $display("gate %0d: known", gate);
      end else begin
        $display("gate %0d: unknown at %0d of %0d samples, first at %0.1f ns", gate, gate_unknown[gate],
                 gate_samples, gate_first_unknown[gate] / 1ns);
      end
    end
    $display("checked %0d edges, from the end of reset to %0d cycles after release", checked_edges, run_cycles);
    if (dispatch_enable >= 0) begin
      $display("dispatch enabled: TREADY %0s on both ports", ready_seen ? "seen" : "never seen");
    end
    $finish;
  end

endmodule
