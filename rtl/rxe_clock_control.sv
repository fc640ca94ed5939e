// Clock gate and enable for each cluster.
module rxe_clock_control
  import rxe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic [CLUSTERS-1:0] work_raise,
  input  logic [CLUSTERS-1:0] work_pending,
  input  logic [CLUSTERS-1:0] wake,          // ring domain
  input  logic                bist_active,
  input  logic [CLUSTERS-1:0] gate_force,

  output logic [CLUSTERS-1:0] cluster_clk,
  output logic [CLUSTERS-1:0] gate_enable,
  output logic [CLUSTERS-1:0] clock_ran      // the boundary registers took an edge last cycle
);

  localparam int HOLD_CYCLES = 8;
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  logic [CLUSTERS-1:0]                wake_sync;
  logic [CLUSTERS-1:0]                demand;
  logic [HOLD_BITS-1:0]               reset_hold_q;
  logic [CLUSTERS-1:0][HOLD_BITS-1:0] hold_q;
  logic [CLUSTERS-1:0]                enable_q;
  logic [CLUSTERS-1:0]                ran_q;

  // WAKE SYNCHRONIZER
  rxe_sync #(
    .WIDTH(CLUSTERS)
  ) u_wake_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wake),
    .q(wake_sync)
  );

  // RESET HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold_q <= HOLD_BITS'(HOLD_CYCLES);
    end else if (reset_hold_q != '0) begin
      reset_hold_q <= reset_hold_q - 1'b1;
    end
  end

  // ENABLES
  // Every source of demand keeps the gate open for HOLD_CYCLES after it ends, so
  // the boundary registers and the cluster's own synchronizers settle first.
  assign demand = work_raise | work_pending | wake_sync | gate_force | {CLUSTERS{bist_active}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '1;
      ran_q <= '1;
      for (int k = 0; k < CLUSTERS; k++) begin
        hold_q[k] <= HOLD_BITS'(HOLD_CYCLES);
      end
    end else begin
      ran_q <= enable_q | {CLUSTERS{test_mode}};
      for (int k = 0; k < CLUSTERS; k++) begin
        enable_q[k] <= demand[k] || hold_q[k] != '0 || reset_hold_q != '0;
        if (demand[k]) begin
          hold_q[k] <= HOLD_BITS'(HOLD_CYCLES);
        end else if (hold_q[k] != '0) begin
          hold_q[k] <= hold_q[k] - 1'b1;
        end
      end
    end
  end

  assign gate_enable = enable_q;
  assign clock_ran = ran_q;

  // GATES
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_gate
    rxe_clock_gate u_gate (
      .clk(clk),
      .enable(enable_q[k]),
      .test_enable(test_mode),
      .gated_clk(cluster_clk[k])
    );
  end

endmodule
