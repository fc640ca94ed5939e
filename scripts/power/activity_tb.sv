// Activity of one testbench run on the routed netlists, dumped over a window of that run.
`timescale 1ns / 1ps

module rxe_activity_tb;
  rxe_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  // The run goes on to its own end when no window is given, so that it prints the window's
  // figures first. A run with the window stops at its end, before the testbench's verdict.
  // Only the nets of the top and of each cluster instance are dumped: every cell pin is on
  // one of them, and the cells' own model nets would make the dump five times larger.
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("activity_file=%s", dump_file)) begin
        dump_file = "activity.vcd";
      end
      #(from_ns * 1ns);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut, bench.dut.u_cluster0, bench.dut.u_cluster1, bench.dut.u_cluster2, bench.dut.u_cluster3);
      $display("ACTIVITY from %0.1f ns", $realtime);
      #((to_ns - from_ns) * 1ns);
      $display("ACTIVITY to %0.1f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end
endmodule
