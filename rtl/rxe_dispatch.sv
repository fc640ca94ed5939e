// Context choice, credits and segment counts, and beat routing to the clusters.
module rxe_dispatch
  import rxe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [CLUSTERS-1:0]                 dispatch_enable,

  // ingress ports
  input  logic [1:0]                          accept_first,
  output logic [1:0][2:0]                     chosen_target,
  output logic [1:0]                          first_allowed_next,
  input  logic                                room_next,          // two verdict entries free next cycle

  input  logic [1:0]                          head_valid,
  input  logic [1:0][2:0]                     head_target,
  input  logic [1:0]                          head_first,
  input  logic [1:0]                          head_last,
  input  logic [1:0][1:0]                     head_bytes,
  input  logic [1:0][31:0]                    head_data,
  input  logic [1:0][CONTEXT_BITS-1:0]        head_context,
  input  logic [1:0][TAG_BITS-1:0]            head_tag,
  output logic [1:0]                          head_take,

  // beats to the boundary registers
  output logic [CLUSTERS-1:0]                 send_valid,
  output logic [CLUSTERS-1:0]                 send_flow,
  output logic [CLUSTERS-1:0]                 send_first,
  output logic [CLUSTERS-1:0]                 send_last,
  output logic [CLUSTERS-1:0][1:0]            send_bytes,
  output logic [CLUSTERS-1:0][31:0]           send_data,
  output logic [CLUSTERS-1:0][CONTEXT_BITS-1:0] send_context,
  output logic [CLUSTERS-1:0][TAG_BITS-1:0]   send_tag,

  // returns from the boundary registers
  input  logic [CLUSTERS-1:0]                 credit_valid,
  input  logic [CLUSTERS-1:0]                 credit_flow,
  input  logic [CLUSTERS-1:0]                 verdict_valid,
  input  logic [CLUSTERS-1:0]                 verdict_flow,

  // clock gate demand
  output logic [CLUSTERS-1:0]                 work_raise,
  output logic [CLUSTERS-1:0]                 work_pending
);

  localparam int CREDIT_BITS = $clog2(BUFFER_WORDS + 1);

  logic [1:0]                   chosen_valid_q;
  logic [1:0][2:0]              chosen_q;
  logic [1:0]                   chosen_valid_d;
  logic [1:0][2:0]              chosen_d;
  logic [CONTEXTS-1:0]          owned_q;
  logic [CONTEXTS-1:0]          owned_clear;
  logic [CONTEXTS-1:0][CREDIT_BITS-1:0] credits_q;
  logic [CONTEXTS-1:0][1:0]     segments_q;
  logic [CONTEXTS-1:0]          eligible;
  logic [CONTEXTS-1:0]          eligible_second;
  logic                         first_pick_valid;
  logic [2:0]                   first_pick;
  logic                         second_pick_valid;
  logic [2:0]                   second_pick;
  logic [1:0]                   pick_valid;
  logic [1:0][2:0]              pick;
  logic [1:0]                   request;
  logic                         conflict;
  logic                         second_priority_q;
  logic [CONTEXTS-1:0]          beat_sent;
  logic [CONTEXTS-1:0]          segment_started;
  logic [CONTEXTS-1:0]          credit_returned;
  logic [CONTEXTS-1:0]          verdict_returned;

  // ELIGIBILITY
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      eligible[c] = dispatch_enable[c / FLOWS]
                    && !owned_q[c]
                    && !(chosen_valid_q[0] && chosen_q[0] == 3'(c))
                    && !(chosen_valid_q[1] && chosen_q[1] == 3'(c))
                    && segments_q[c] < 2'd2
                    && credits_q[c] >= CREDIT_BITS'(SEGMENT_WORDS);
    end
  end

  // CHOICE, PORT 0 FIRST
  function automatic logic moves(logic [2:0] lower, logic [2:0] chosen);
    return lower < chosen && (segments_q[lower] == '0 || !work_pending[chosen[2:1]]);
  endfunction

  always_comb begin
    first_pick_valid = 1'b0;
    first_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        first_pick_valid = 1'b1;
        first_pick = 3'(c);
      end
    end
  end

  // Port 1 leaves out port 0's pick whenever port 0 may take it, without waiting
  // to see whether port 0 accepts a first beat in this cycle.
  always_comb begin
    eligible_second = eligible;
    if (first_pick_valid && (!chosen_valid_q[0] || moves(first_pick, chosen_q[0]))) begin
      eligible_second[first_pick] = 1'b0;
    end
    second_pick_valid = 1'b0;
    second_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible_second[c]) begin
        second_pick_valid = 1'b1;
        second_pick = 3'(c);
      end
    end
  end

  assign pick_valid = {second_pick_valid, first_pick_valid};
  assign pick = {second_pick, first_pick};

  // A choice is dropped when its cluster is disabled before the first beat
  // arrives. A port takes a new choice only in a cycle that starts without one.
  // A port that chose ahead moves to a lower-numbered eligible context, so light
  // traffic goes back to cluster 0 instead of waking the next cluster. Under load
  // it moves only to an empty context, because leaving a chosen context in a
  // working cluster for one that is still scanning can starve the first.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      chosen_d[p] = chosen_q[p];
      chosen_valid_d[p] = chosen_valid_q[p];
      if (chosen_valid_q[p]) begin
        if (accept_first[p] || !dispatch_enable[chosen_q[p][2:1]]) begin
          chosen_valid_d[p] = 1'b0;
        end else if (pick_valid[p] && moves(pick[p], chosen_q[p])) begin
          chosen_d[p] = pick[p];
        end
      end else if (pick_valid[p]) begin
        chosen_valid_d[p] = 1'b1;
        chosen_d[p] = pick[p];
      end
    end
  end

  assign chosen_target = chosen_q;
  assign first_allowed_next = chosen_valid_d & {2{room_next}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid_q <= '0;
      chosen_q <= '0;
    end else begin
      chosen_valid_q <= chosen_valid_d;
      chosen_q <= chosen_d;
    end
  end

  // BEAT ARBITRATION
  // Both ports may hold beats for the two flows of one cluster, which takes one
  // beat a cycle. The port that loses a conflict wins the next one.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      request[p] = head_valid[p] && credits_q[head_target[p]] != '0;
    end
  end

  assign conflict = request[0] && request[1] && head_target[0][2:1] == head_target[1][2:1];
  assign head_take[0] = request[0] && !(conflict && second_priority_q);
  assign head_take[1] = request[1] && !(conflict && !second_priority_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_priority_q <= 1'b0;
    end else if (conflict) begin
      second_priority_q <= !second_priority_q;
    end
  end

  // ROUTING TO CLUSTERS
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      logic from_second;
      from_second = head_take[1] && head_target[1][2:1] == 2'(k);
      send_valid[k] = from_second || (head_take[0] && head_target[0][2:1] == 2'(k));
      send_flow[k] = from_second ? head_target[1][0] : head_target[0][0];
      send_first[k] = from_second ? head_first[1] : head_first[0];
      send_last[k] = from_second ? head_last[1] : head_last[0];
      send_bytes[k] = from_second ? head_bytes[1] : head_bytes[0];
      send_data[k] = from_second ? head_data[1] : head_data[0];
      send_context[k] = from_second ? head_context[1] : head_context[0];
      send_tag[k] = from_second ? head_tag[1] : head_tag[0];
    end
  end

  // EVENTS PER CONTEXT
  // A context stays owned until its last beat has left the ingress queue, which
  // is no earlier than its TLAST handshake.
  always_comb begin
    beat_sent = '0;
    segment_started = '0;
    owned_clear = '0;
    credit_returned = '0;
    verdict_returned = '0;
    for (int p = 0; p < 2; p++) begin
      if (head_take[p]) begin
        beat_sent[head_target[p]] = 1'b1;
        if (head_last[p]) begin
          owned_clear[head_target[p]] = 1'b1;
        end
      end
      if (accept_first[p]) begin
        segment_started[chosen_q[p]] = 1'b1;
      end
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      if (credit_valid[k]) begin
        credit_returned[2 * k + int'(credit_flow[k])] = 1'b1;
      end
      if (verdict_valid[k]) begin
        verdict_returned[2 * k + int'(verdict_flow[k])] = 1'b1;
      end
    end
  end

  // CONTEXT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_q <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        credits_q[c] <= CREDIT_BITS'(BUFFER_WORDS);
        segments_q[c] <= '0;
      end
    end else begin
      owned_q <= (owned_q & ~owned_clear) | segment_started;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (beat_sent[c] && !credit_returned[c]) begin
          credits_q[c] <= credits_q[c] - 1'b1;
        end else if (credit_returned[c] && !beat_sent[c]) begin
          credits_q[c] <= credits_q[c] + 1'b1;
        end
        if (segment_started[c] && !verdict_returned[c]) begin
          segments_q[c] <= segments_q[c] + 1'b1;
        end else if (verdict_returned[c] && !segment_started[c]) begin
          segments_q[c] <= segments_q[c] - 1'b1;
        end
      end
    end
  end

  // GATE DEMAND
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      work_raise[k] = (accept_first[0] && chosen_q[0][2:1] == 2'(k))
                      || (accept_first[1] && chosen_q[1][2:1] == 2'(k));
      work_pending[k] = segments_q[2 * k] != '0
                        || segments_q[2 * k + 1] != '0
                        || credits_q[2 * k] != CREDIT_BITS'(BUFFER_WORDS)
                        || credits_q[2 * k + 1] != CREDIT_BITS'(BUFFER_WORDS);
    end
  end

endmodule
