// Memory BIST start and result collection over the four clusters.
module rxe_bist_sequencer
  import rxe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                mbist_en,

  input  logic [CLUSTERS-1:0] work_pending,      // segments or beats still in a cluster's contexts
  output logic                cluster_mbist_en,
  input  logic [CLUSTERS-1:0] cluster_busy,
  input  logic [CLUSTERS-1:0] cluster_done,
  input  logic [CLUSTERS-1:0] cluster_fail,

  output logic                bist_active,       // gates open, ingress closed to new segments
  output logic                mbist_done,
  output logic                mbist_fail,
  output logic [CLUSTERS-1:0] fail_flags         // per cluster, kept until the next pass
);

  logic                request_q;
  logic                level_q;
  logic                pass_q;
  logic                done_q;
  logic                fail_q;
  logic [CLUSTERS-1:0] flags_q;
  logic                drained;
  logic                start;

  // REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= mbist_en && !test_mode;
    end
  end

  // PASS
  // The pass is handed to the clusters only once every accepted segment has its
  // verdict back and every buffer word is free, so no byte meets BIST data in a
  // table. The gates open with the request, at least one cycle before the level.
  // The level then stays high until every cluster shows it busy, and after it
  // falls the pass lasts until none does. A cluster is empty while it holds the
  // pass, so its busy output then shows only its BIST.
  assign drained = !(|work_pending);
  assign start = request_q && drained && !pass_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (level_q) begin
      if (!request_q && (&cluster_busy)) begin
        level_q <= 1'b0;
      end
    end else if (pass_q) begin
      if (!(|cluster_busy)) begin
        pass_q <= 1'b0;
      end
    end else if (start) begin
      level_q <= 1'b1;
      pass_q <= 1'b1;
    end
  end

  assign cluster_mbist_en = level_q;
  assign bist_active = request_q || pass_q;

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
      flags_q <= '0;
    end else begin
      done_q <= request_q && level_q && (&cluster_done);
      fail_q <= request_q && level_q && (&cluster_done) && (|cluster_fail);
      for (int k = 0; k < CLUSTERS; k++) begin
        if (start) begin
          flags_q[k] <= 1'b0;
        end else if (level_q && cluster_done[k]) begin
          flags_q[k] <= cluster_fail[k];
        end
      end
    end
  end

  assign mbist_done = done_q;
  assign mbist_fail = fail_q;
  assign fail_flags = flags_q;

endmodule
