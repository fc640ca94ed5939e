// Verdict reorder buffer, allocated in first-beat order and released in that order.
module rxe_reorder
  import rxe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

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
  input  logic                                  egress_holding,   // a released verdict waits on m_axis

  output logic [TAG_BITS:0]                     entries_used
);

  logic [TAG_BITS:0]                        head_q;
  logic [TAG_BITS:0]                        tail_q;
  logic [ROB_ENTRIES-1:0]                   head_select_q;     // one-hot copy of head_q
  logic [TAG_BITS:0]                        stored;
  logic [TAG_BITS:0]                        used_next;
  logic [ROB_ENTRIES-1:0]                   complete_q;
  logic [ROB_ENTRIES-1:0]                   written;
  logic [ROB_ENTRIES-1:0][31:0]             data_q;
  logic [ROB_ENTRIES-1:0][CONTEXT_BITS-1:0] context_q;
  logic [ROB_ENTRIES-1:0][31:0]             entry_data;
  logic [ROB_ENTRIES-1:0][CONTEXT_BITS-1:0] entry_context;
  logic [ROB_ENTRIES-1:0]                   entry_clk;

  // RETURN REGISTERS
  // Verdicts cross the block from the cluster boundary here before the write is
  // decoded, so the long wire and the 32-way decode sit in different cycles.
  logic [CLUSTERS-1:0]                      return_valid_q;
  logic [CLUSTERS-1:0][TAG_BITS-1:0]        return_tag_q;
  logic [CLUSTERS-1:0][31:0]                return_data_q;
  logic [CLUSTERS-1:0][CONTEXT_BITS-1:0]    return_context_q;
  logic [CLUSTERS-1:0]                      return_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= write_valid;
    end
  end

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_return
    rxe_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid[k]),
      .test_enable(test_mode),
      .gated_clk(return_clk[k])
    );

    always_ff @(posedge return_clk[k]) begin
      return_tag_q[k] <= write_tag[k];
      return_data_q[k] <= write_data[k];
      return_context_q[k] <= write_context[k];
    end
  end

  // ALLOCATION
  // A verdict waiting in the egress register still holds its entry, so the count
  // runs from allocation to the m_axis handshake.
  assign allocate_tag[0] = tail_q[TAG_BITS-1:0];
  assign allocate_tag[1] = tail_q[TAG_BITS-1:0] + TAG_BITS'(allocate[0]);
  assign stored = tail_q - head_q;
  assign entries_used = stored + (TAG_BITS + 1)'(egress_holding);

  // Releases in this cycle are not counted, which can hold a first beat back one
  // cycle but keeps the egress TREADY out of the ingress TREADY path.
  assign used_next = entries_used + (TAG_BITS + 1)'(allocate[0]) + (TAG_BITS + 1)'(allocate[1]);
  assign room_next = used_next <= (TAG_BITS + 1)'(ROB_ENTRIES - 2);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      head_select_q <= ROB_ENTRIES'(1);
    end else begin
      tail_q <= tail_q + (TAG_BITS + 1)'(allocate[0]) + (TAG_BITS + 1)'(allocate[1]);
      if (head_release) begin
        head_q <= head_q + 1'b1;
        head_select_q <= {head_select_q[ROB_ENTRIES-2:0], head_select_q[ROB_ENTRIES-1]};
      end
    end
  end

  // ENTRY WRITES
  always_comb begin
    written = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      if (return_valid_q[k]) begin
        written[return_tag_q[k]] = 1'b1;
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
        end else if (head_release && head_select_q[i]) begin
          complete_q[i] <= 1'b0;
        end
      end
    end
  end

  // Each entry loads on its own clock, which runs only in the cycle of its write.
  always_comb begin
    for (int i = 0; i < ROB_ENTRIES; i++) begin
      entry_data[i] = '0;
      entry_context[i] = '0;
      for (int k = 0; k < CLUSTERS; k++) begin
        if (return_valid_q[k] && return_tag_q[k] == TAG_BITS'(i)) begin
          entry_data[i] = return_data_q[k];
          entry_context[i] = return_context_q[k];
        end
      end
    end
  end

  for (genvar i = 0; i < ROB_ENTRIES; i++) begin : g_entry
    rxe_clock_gate u_gate (
      .clk(clk),
      .enable(written[i]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data_q[i] <= entry_data[i];
      context_q[i] <= entry_context[i];
    end
  end

  // OLDEST ENTRY
  // The one-hot head selects with an AND-OR tree, a few gates deep, where a
  // binary index would build a 32-way multiplexer.
  always_comb begin
    head_complete = |(complete_q & head_select_q);
    head_data = '0;
    head_context = '0;
    for (int i = 0; i < ROB_ENTRIES; i++) begin
      head_data = head_data | (data_q[i] & {32{head_select_q[i]}});
      head_context = head_context | (context_q[i] & {CONTEXT_BITS{head_select_q[i]}});
    end
  end

  // CHECKS
  // verilator lint_off SYNCASYNCNET
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_write_check
    write_in_use : assert property (
      @(posedge clk) disable iff (!rst_n)
      !return_valid_q[k] || {1'b0, TAG_BITS'(return_tag_q[k] - head_q[TAG_BITS-1:0])} < stored
    );
    write_once : assert property (
      @(posedge clk) disable iff (!rst_n)
      !return_valid_q[k] || !complete_q[return_tag_q[k]]
    );
  end

  head_matches : assert property (
    @(posedge clk) disable iff (!rst_n)
    head_select_q == (ROB_ENTRIES'(1) << head_q[TAG_BITS-1:0])
  );

  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    entries_used + (TAG_BITS + 1)'(allocate[0]) + (TAG_BITS + 1)'(allocate[1]) <= (TAG_BITS + 1)'(ROB_ENTRIES)
  );
  // verilator lint_on SYNCASYNCNET

endmodule
