// Verdict and final context of each finished segment.
module rxe_verdict_builder
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // LANE RESULTS
  input  logic done_valid,
  input  logic done_flow,
  input  logic [GROUPS-1:0][STATE_BITS-1:0] done_state,
  input  logic [GROUPS-1:0][FLAG_BITS-1:0] done_flags,
  input  logic [GROUPS-1:0] done_hit,
  input  logic [GROUPS-1:0][RULE_BITS-1:0] done_rule,

  // SEGMENT TAGS
  input  logic [FLOWS-1:0][TAG_BITS-1:0] segment_tag,
  output logic [FLOWS-1:0] verdict_next,

  // VERDICT
  output logic vrd_valid,
  output logic vrd_flow,
  output logic [TAG_BITS-1:0] vrd_tag,
  output logic [31:0] vrd_data,
  output logic [CONTEXT_BITS-1:0] vrd_context
);

  // The lanes finish at most one segment per cycle, since the flows own
  // alternate cycles, so a verdict never waits and no queue is kept.
  always_comb begin
    verdict_next = '0;
    verdict_next[done_flow] = done_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_flow <= 1'b0;
    end else begin
      vrd_valid <= done_valid;
      vrd_flow <= done_flow;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      vrd_tag <= segment_tag[done_flow];
      for (int group = 0; group < GROUPS; group++) begin
        vrd_data[8 * group +: 8] <= {done_hit[group], done_rule[group]};
        vrd_context[GROUP_BITS * group +: GROUP_BITS] <= {done_flags[group], done_state[group]};
      end
    end
  end

endmodule
