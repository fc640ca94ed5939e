// Verdict reorder buffer, allocated in first-beat order and released in that order.
module rxe_reorder
  import rxe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // allocation at first-beat acceptance, port 0 first
  input  logic [1:0]                            allocate,
  output logic [1:0][TAG_BITS-1:0]              allocate_tag,
  output logic                                  room_next,

  // verdicts from the boundary registers
  input  logic [CLUSTERS-1:0]                   write_valid,
  input  logic [CLUSTERS-1:0][TAG_BITS-1:0]     write_tag,
  input  logic [CLUSTERS-1:0][31:0]             write_data,
  input  logic [CLUSTERS-1:0][CONTEXT_BITS-1:0] write_context,

  // oldest entry
  output logic                                  head_complete,
  output logic [31:0]                           head_data,
  output logic [CONTEXT_BITS-1:0]               head_context,
  input  logic                                  head_release,

  output logic [TAG_BITS:0]                     entries_used
);

  logic [TAG_BITS:0]                     head_q;
  logic [TAG_BITS:0]                     tail_q;
  logic [TAG_BITS:0]                     used_next;
  logic [ROB_ENTRIES-1:0]                complete_q;
  logic [ROB_ENTRIES-1:0]                written;
  logic [ROB_ENTRIES-1:0][31:0]          data_q;
  logic [ROB_ENTRIES-1:0][CONTEXT_BITS-1:0] context_q;

  // ALLOCATION
  assign allocate_tag[0] = tail_q[TAG_BITS-1:0];
  assign allocate_tag[1] = tail_q[TAG_BITS-1:0] + TAG_BITS'(allocate[0]);
  assign entries_used = tail_q - head_q;

  // Releases in this cycle are not counted, which can hold a first beat back one
  // cycle but keeps the egress TREADY out of the ingress TREADY path.
  assign used_next = entries_used + (TAG_BITS + 1)'(allocate[0]) + (TAG_BITS + 1)'(allocate[1]);
  assign room_next = used_next <= (TAG_BITS + 1)'(ROB_ENTRIES - 2);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
    end else begin
      tail_q <= tail_q + (TAG_BITS + 1)'(allocate[0]) + (TAG_BITS + 1)'(allocate[1]);
      if (head_release) begin
        head_q <= head_q + 1'b1;
      end
    end
  end

  // ENTRY WRITES
  always_comb begin
    written = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      if (write_valid[k]) begin
        written[write_tag[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q <= '0;
    end else begin
      for (int i = 0; i < ROB_ENTRIES; i++) begin
        if (written[i]) begin
          complete_q[i] <= 1'b1;
        end else if (head_release && head_q[TAG_BITS-1:0] == TAG_BITS'(i)) begin
          complete_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROB_ENTRIES; i++) begin
      for (int k = 0; k < CLUSTERS; k++) begin
        if (write_valid[k] && write_tag[k] == TAG_BITS'(i)) begin
          data_q[i] <= write_data[k];
          context_q[i] <= write_context[k];
        end
      end
    end
  end

  // OLDEST ENTRY
  assign head_complete = complete_q[head_q[TAG_BITS-1:0]];
  assign head_data = data_q[head_q[TAG_BITS-1:0]];
  assign head_context = context_q[head_q[TAG_BITS-1:0]];

  // CHECKS
  // verilator lint_off SYNCASYNCNET
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_write_check
    write_in_use : assert property (
      @(posedge clk) disable iff (!rst_n)
      !write_valid[k] || {1'b0, TAG_BITS'(write_tag[k] - head_q[TAG_BITS-1:0])} < entries_used
    );
    write_once : assert property (
      @(posedge clk) disable iff (!rst_n)
      !write_valid[k] || !complete_q[write_tag[k]]
    );
  end

  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    entries_used + (TAG_BITS + 1)'(allocate[0]) + (TAG_BITS + 1)'(allocate[1]) <= (TAG_BITS + 1)'(ROB_ENTRIES)
  );
  // verilator lint_on SYNCASYNCNET

endmodule
