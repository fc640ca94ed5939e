// AXI4-Stream verdict master fed from the oldest reorder entry.
module rxe_egress
  import rxe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    head_complete,
  input  logic [31:0]             head_data,
  input  logic [CONTEXT_BITS-1:0] head_context,
  output logic                    head_release,

  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic [31:0]             m_axis_tdata,
  output logic [CONTEXT_BITS-1:0] m_axis_tuser,
  output logic                    m_axis_tlast
);

  logic                    valid_q;
  logic [31:0]             data_q;
  logic [CONTEXT_BITS-1:0] context_q;
  logic                    release_clk;

  // RELEASE
  assign head_release = head_complete && (!valid_q || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (head_release) begin
      valid_q <= 1'b1;
    end else if (m_axis_tready) begin
      valid_q <= 1'b0;
    end
  end

  // VERDICT REGISTER
  rxe_clock_gate u_gate (
    .clk(clk),
    .enable(head_release),
    .test_enable(test_mode),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    data_q <= head_data;
    context_q <= head_context;
  end

  // PORT
  assign m_axis_tvalid = valid_q;
  assign m_axis_tdata = data_q;
  assign m_axis_tuser = context_q;
  assign m_axis_tlast = 1'b1;

endmodule
