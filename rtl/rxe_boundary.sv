// Top-side registers at one cluster's pins, clocked by that cluster's gated clock.
module rxe_boundary
  import rxe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // beats from dispatch
  input  logic                    send_valid,
  input  logic                    send_flow,
  input  logic                    send_first,
  input  logic                    send_last,
  input  logic [1:0]              send_bytes,
  input  logic [31:0]             send_data,
  input  logic [CONTEXT_BITS-1:0] send_context,
  input  logic [TAG_BITS-1:0]     send_tag,

  // cluster pins
  output logic                    disp_valid,
  output logic                    disp_flow,
  output logic                    disp_first,
  output logic                    disp_last,
  output logic [1:0]              disp_bytes,
  output logic [31:0]             disp_data,
  output logic [CONTEXT_BITS-1:0] disp_context,
  output logic [TAG_BITS-1:0]     disp_tag,
  input  logic                    cred_valid,
  input  logic                    cred_flow,
  input  logic                    vrd_valid,
  input  logic                    vrd_flow,
  input  logic [TAG_BITS-1:0]     vrd_tag,
  input  logic [31:0]             vrd_data,
  input  logic [CONTEXT_BITS-1:0] vrd_context,

  // returns to the top
  output logic                    credit_valid,
  output logic                    credit_flow,
  output logic                    verdict_valid,
  output logic                    verdict_flow,
  output logic [TAG_BITS-1:0]     verdict_tag,
  output logic [31:0]             verdict_data,
  output logic [CONTEXT_BITS-1:0] verdict_context
);

  logic verdict_clk;

  // VALID FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      credit_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else begin
      disp_valid <= send_valid;
      credit_valid <= cred_valid;
      verdict_valid <= vrd_valid;
    end
  end

  // BEAT TO THE CLUSTER
  always_ff @(posedge clk) begin
    if (send_valid) begin
      disp_flow <= send_flow;
      disp_first <= send_first;
      disp_last <= send_last;
      disp_bytes <= send_bytes;
      disp_data <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid && send_first) begin
      disp_context <= send_context;
      disp_tag <= send_tag;
    end
  end

  // RETURNS FROM THE CLUSTER
  always_ff @(posedge clk) begin
    if (cred_valid) begin
      credit_flow <= cred_flow;
    end
  end

  // The verdict loads once a segment, so it takes a second gate behind the cluster's.
  rxe_clock_gate u_verdict_gate (
    .clk(clk),
    .enable(vrd_valid),
    .test_enable(test_mode),
    .gated_clk(verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_flow <= vrd_flow;
    verdict_tag <= vrd_tag;
    verdict_data <= vrd_data;
    verdict_context <= vrd_context;
  end

endmodule
