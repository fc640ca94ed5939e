`timescale 1ns / 1ps

// Reset from unknown flops and memories, with control outputs watched for unknowns.
module four_state_tb;

`include "harness.svh"

  int reset_cycles = 16;
  int run_cycles = 200;
  bit checking = 1'b0;
  realtime first_unknown[CONTROLS];
  int unknown_edges[CONTROLS];
  int checked_edges = 0;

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

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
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
    repeat (run_cycles) @(negedge clk);
    checking = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] == 0) begin
        $display("output %s: known", CONTROL_NAMES[index]);
      end else begin
        $display("output %s: unknown at %0d of %0d edges, first at %0.1f ns", CONTROL_NAMES[index],
                 unknown_edges[index], checked_edges, first_unknown[index] / 1ns);
      end
    end
    $display("checked %0d edges, from the end of reset to %0d cycles after release", checked_edges, run_cycles);
    $finish;
  end

endmodule
