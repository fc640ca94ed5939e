`timescale 1ns / 1ps

// One memory BIST pass, with its result read at the ports and over the ring.
module mbist_tb;

`include "harness.svh"

  int limit = 12000;
  int cycles = 0;
  logic [63:0] status;
  bit seen;
  bit dispatch;  // DISPATCH_ENABLE around an ended and a stopped pass (top only)
  bit stop_done;

  // DISPATCH_ENABLE is register 1 of the top
  task automatic show_dispatch(string step);
    logic [63:0] value;
    bit returned;
    ring_read(3'd4, 9'd1, value, returned);
    if (returned) $display("dispatch %s: %04h", step, value[15:0]);
    else $display("dispatch %s: no fetch returned", step);
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    dispatch = $test$plusargs("dispatch");
    idle_inputs();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    clocks_run = 1'b1;

    // RESET
    repeat (16) @(negedge clk);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // DISPATCH_ENABLE BEFORE THE PASS
    // A nonzero value is written and read back, so that a clear by the pass is seen.
    if (dispatch) begin
      show_dispatch("after reset");
      ring_write(3'd4, 9'd1, 16'h5);
      show_dispatch("before the pass");
    end

    // PASS
    @(negedge clk);
    mbist_en = 1'b1;
    while (mbist_done !== 1'b1 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (mbist_done === 1'b1) begin
      $display("mbist: done after %0d cycles, fail %b", cycles, mbist_fail);
    end else begin
      $display("mbist: not done after %0d cycles, done %b, fail %b", cycles, mbist_done, mbist_fail);
    end

    // STATUS REGISTERS
    // MBIST_DONE reaches STATUS two ring cycles through its synchronizer and one more
    // behind it, so the reads start four ring cycles after mbist_done.
    repeat (4) @(negedge ring_clk);
`ifdef RXE_TOP
    for (int node = 0; node <= 4; node++) begin
      ring_read(3'(node), 9'd0, status, seen);
      if (seen) $display("status node %0d: %04h", node, status[15:0]);
      else $display("status node %0d: no fetch returned", node);
    end
`else
    ring_read(NODE, 9'd0, status, seen);
    if (seen) $display("status node %0d: %04h", NODE, status[15:0]);
    else $display("status node %0d: no fetch returned", NODE);
`endif

    // END OF PASS
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (8) @(negedge clk);
    $display("mbist: after mbist_en fell, done %b, fail %b", mbist_done, mbist_fail);

    // DISPATCH_ENABLE AFTER THE PASS
    // The hold on the ports ends at most 8 core cycles after mbist_en falls, so the reads
    // below see the register after the pass, not while it is forced.
    if (dispatch) begin
      show_dispatch("after the ended pass");

      // STOPPED PASS
      // Nothing is left to drain, so the pass is handed over one cycle after mbist_en
      // rises and stopped long before its end.
      ring_write(3'd4, 9'd1, 16'ha);
      show_dispatch("before the stopped pass");
      @(negedge clk);
      mbist_en = 1'b1;
      stop_done = 1'b0;
      repeat (200) begin
        @(negedge clk);
        if (mbist_done !== 1'b0) stop_done = 1'b1;
      end
      mbist_en = 1'b0;
      repeat (16) begin
        @(negedge clk);
        if (mbist_done !== 1'b0) stop_done = 1'b1;
      end
      $display("mbist: stopped pass, done %s", stop_done ? "not 0" : "0");
      show_dispatch("after the stopped pass");
    end
    $finish;
  end

endmodule
