`timescale 1ns / 1ps

// Random pattern shifted through every scan chain at the scan clock.
module scan_shift_tb;

`include "harness.svh"
`include "gates.svh"

  int bits;
  int longest;
  int seed = 1;
  bit pattern[CHAINS][];
  logic observed[CHAINS][];

  // GATED CLOCKS
  // Rising edges at each gate's output during the shift, and those of the core clock
  bit shifting = 1'b0;
  int shift_edges = 0;
  int gate_edges[GATE_SLOTS];

  always @(posedge clk) if (shifting) shift_edges++;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate_edges
    always @(posedge gate_clocks[gate]) if (shifting) gate_edges[gate]++;
  end

  initial begin
    if (!$value$plusargs("bits=%d", bits) || !$value$plusargs("longest=%d", longest)) begin
      $fatal(1, "bench needs +bits and +longest");
    end
    void'($value$plusargs("seed=%d", seed));
    clk_period = 40ns;
    ring_period = 40ns;

    idle_inputs();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    mbist_en = 1'b0;
    scan_in = '0;
    process::self().srandom(seed);
    foreach (pattern[chain]) begin
      pattern[chain] = new[bits];
      observed[chain] = new[bits];
      foreach (pattern[chain, index]) begin
        pattern[chain][index] = 1'($urandom_range(0, 1));
      end
    end
    clocks_run = 1'b1;

    // SHIFT
    // Each bit is driven after a falling edge and the output read just before it, so the
    // bit read before edge t left the scan input before edge t - length.
    for (int cycle = 0; cycle < bits; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      shifting = 1'b1;
    end
    shifting = 1'b0;

    // LATENCY
    // The first latency at which every later bit matches, either way up.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      bit inverted;
      int unknown;
      found = -1;
      inverted = 0;
      unknown = 0;
      for (int latency = 1; latency <= longest && found < 0; latency++) begin
        for (int sense = 0; sense < 2 && found < 0; sense++) begin
          bit match;
          match = 1;
          for (int cycle = latency; cycle < bits && match; cycle++) begin
            match = observed[chain][cycle] === (pattern[chain][cycle - latency] ^ 1'(sense));
          end
          if (match) begin
            found = latency;
            inverted = 1'(sense);
          end
        end
      end
      for (int cycle = longest; cycle < bits; cycle++) begin
        unknown += $isunknown(observed[chain][cycle]);
      end
      if (found > 0) begin
        $display("chain %0d: length %0d, inverted %0d, %0d bits compared", chain, found, inverted, bits - found);
      end else begin
        $display("chain %0d: no latency up to %0d matches, %0d of the last %0d bits unknown",
                 chain, longest, unknown, bits - longest);
      end
    end
    $display("shift edges: %0d", shift_edges);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate %0d: %0d of %0d shift edges", gate, gate_edges[gate], shift_edges);
    end
    $display("shift done at %0t", $realtime);
    $finish;
  end

endmodule
