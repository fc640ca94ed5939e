`timescale 1ns / 1ps

module rxe_ports_tb;

  rxe_tb bench ();

  // OUTPUT PORTS
  // Every output of the top, most significant first in the record.
  localparam int WIDTH = 63 + rxe_pkg::CONTEXT_BITS;

  logic [WIDTH-1:0] ports;

  assign ports = {bench.dut.s0_axis_tready, bench.dut.s1_axis_tready, bench.dut.m_axis_tvalid, bench.dut.m_axis_tdata,
                  bench.dut.m_axis_tuser, bench.dut.m_axis_tlast, bench.dut.ring_out_valid, bench.dut.ring_out_data,
                  bench.dut.scan_out, bench.dut.mbist_done, bench.dut.mbist_fail};

  initial begin
    $display("PORTS s0_axis_tready:%0d s1_axis_tready:%0d m_axis_tvalid:%0d m_axis_tdata:%0d m_axis_tuser:%0d m_axis_tlast:%0d ring_out_valid:%0d ring_out_data:%0d scan_out:%0d mbist_done:%0d mbist_fail:%0d",
             $bits(bench.dut.s0_axis_tready), $bits(bench.dut.s1_axis_tready), $bits(bench.dut.m_axis_tvalid),
             $bits(bench.dut.m_axis_tdata), $bits(bench.dut.m_axis_tuser), $bits(bench.dut.m_axis_tlast),
             $bits(bench.dut.ring_out_valid), $bits(bench.dut.ring_out_data), $bits(bench.dut.scan_out),
             $bits(bench.dut.mbist_done), $bits(bench.dut.mbist_fail));
  end

  // RECORD
  // The ports are sampled at both edges of both clocks, before the edge's own updates, and a
  // line is written for the first sample and for every sample that differs from the one before.
  longint edges = 0;
  logic [WIDTH-1:0] last_ports;

  always @(posedge bench.clk or negedge bench.clk or posedge bench.ring_clk or negedge bench.ring_clk) begin
    if (edges == 0 || ports != last_ports) begin
      $display("P %0d %0.3f %h", edges, $realtime, ports);
    end
    last_ports = ports;
    edges++;
  end

  final begin
    $display("PORTS %0d edges", edges);
  end

endmodule
