`timescale 1ns / 1ps

module rxe_start_tb;

  rxe_ports_tb ports ();

  // START RECORD
  // The registers that only load on an enable, as they stand at time zero before any clock
  // edge. Verilator draws a random start value from the register's scope and name, so two
  // builds start them alike only where both keep the same names.
  `define RXE_START_BUFFER(buffer) \
    for (int word = 0; word < rxe_pkg::BUFFER_WORDS; word++) begin \
      $display("START %s.word_data[%0d] %h", `"buffer`", word, ports.bench.dut.buffer.word_data[word]); \
      $display("START %s.word_bytes[%0d] %h", `"buffer`", word, ports.bench.dut.buffer.word_bytes[word]); \
      $display("START %s.word_last[%0d] %h", `"buffer`", word, ports.bench.dut.buffer.word_last[word]); \
    end \
    $display("START %s.head_data_q %h", `"buffer`", ports.bench.dut.buffer.head_data_q); \
    $display("START %s.head_bytes_q %h", `"buffer`", ports.bench.dut.buffer.head_bytes_q); \
    $display("START %s.head_last_q %h", `"buffer`", ports.bench.dut.buffer.head_last_q); \
    for (int slot = 0; slot < 2; slot++) begin \
      $display("START %s.context_q[%0d] %h", `"buffer`", slot, ports.bench.dut.buffer.context_q[slot]); \
      $display("START %s.tag_q[%0d] %h", `"buffer`", slot, ports.bench.dut.buffer.tag_q[slot]); \
    end

  `define RXE_START_CLUSTER(cluster) \
    `RXE_START_BUFFER(cluster.g_flow[0].u_buffer) \
    `RXE_START_BUFFER(cluster.g_flow[1].u_buffer) \
    $display("START %s.access_space_q %h", `"cluster`", ports.bench.dut.cluster.access_space_q); \
    $display("START %s.access_write_q %h", `"cluster`", ports.bench.dut.cluster.access_write_q); \
    $display("START %s.access_address_q %h", `"cluster`", ports.bench.dut.cluster.access_address_q); \
    $display("START %s.access_data_q %h", `"cluster`", ports.bench.dut.cluster.access_data_q); \
    $display("START %s.u_verdict_builder.vrd_tag %h", `"cluster`", ports.bench.dut.cluster.u_verdict_builder.vrd_tag); \
    $display("START %s.u_verdict_builder.vrd_data %h", `"cluster`", ports.bench.dut.cluster.u_verdict_builder.vrd_data); \
    $display("START %s.u_verdict_builder.vrd_context %h", `"cluster`", \
             ports.bench.dut.cluster.u_verdict_builder.vrd_context);

  initial begin
    `RXE_START_CLUSTER(u_cluster0)
    `RXE_START_CLUSTER(u_cluster1)
    `RXE_START_CLUSTER(u_cluster2)
    `RXE_START_CLUSTER(u_cluster3)
  end

endmodule
