`timescale 1ns / 1ps

// Scan load, one capture clock and scan unload, once for each case.
module capture_tb;

`include "harness.svh"

  localparam int CASES = `CAPTURE_CASES;
  localparam int SHIFT = `CAPTURE_SHIFT;

  logic [0:SHIFT-1] loads[CASES * CHAINS];
  logic [0:SHIFT-1] unloaded[CHAINS];
  string load_file;

  initial begin
    if (!$value$plusargs("loads=%s", load_file)) begin
      $fatal(1, "bench needs +loads");
    end
    $readmemb(load_file, loads);
    clk_period = 40ns;
    ring_period = 40ns;

    idle_inputs();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    mbist_en = 1'b0;
    scan_in = '0;
    clocks_run = 1'b1;

    for (int index = 0; index < CASES; index++) begin
      // LOAD
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = loads[index * CHAINS + chain][cycle];
        end
      end

      // CAPTURE
      // One rising edge of both clocks with scan_en low
      @(negedge clk);
      scan_en = 1'b0;
      scan_in = '0;
      @(negedge clk);
      scan_en = 1'b1;

      // UNLOAD
      // The first bit is read before the first shift edge.
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
        if (cycle > 0) begin
          @(negedge clk);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          unloaded[chain][cycle] = scan_out[chain];
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("unload %0d chain %0d: %b", index, chain, unloaded[chain]);
      end
    end
    $display("capture done at %0t", $realtime);
    $finish;
  end

endmodule
