// Ring stage of a cluster with its STATUS register and core access bridge.
module rxe_ring_node (
  // RING DOMAIN
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic [1:0] node_id,
  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic wake,

  // CORE DOMAIN
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic [4:0] fail_flags,
  input  logic command_hold,
  output logic command_valid,
  output logic command_write,
  output logic [2:0] command_space,
  output logic [8:0] command_address,
  output logic [63:0] command_data,
  input  logic command_done,
  input  logic [63:0] command_read_data
);

  // RING CLOCK
  // Scan shifts the ring flops with the core clock.
  logic ring_clock;

  rxe_clock_mux u_ring_clock_mux (
    .clock_0(ring_clk),
    .clock_1(clk),
    .select(test_mode),
    .clock(ring_clock)
  );

  // BIST STATUS
  logic [6:0] bist_status;
  logic done_seen_q;

  rxe_sync #(
    .WIDTH(7)
  ) u_bist_sync (
    .clk(ring_clock),
    .rst_n(ring_rst_n),
    .d({fail_flags, mbist_fail, mbist_done}),
    .q(bist_status)
  );

  // DONE and the fail bits change on one core edge but cross in separate flops, which
  // can resolve a ring cycle apart, so DONE shows only after a cycle in which the
  // others have settled.
  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_seen_q <= 1'b0;
    end else begin
      done_seen_q <= bist_status[0];
    end
  end

  // BRIDGE
  logic fill_enable;
  logic [15:0] fill_data;

  rxe_ring_bridge #(
    .BROADCAST(1'b1),
    .CORE_REGISTERS(1'b0),
    .CORE_MEMORIES(1'b1)
  ) u_bridge (
    .ring_clk(ring_clock),
    .ring_rst_n(ring_rst_n),
    .node_id({1'b0, node_id}),
    .frame_valid(ring_in_valid),
    .frame_data(ring_in_data),
    .fill_enable(fill_enable),
    .fill_data(fill_data),
    .status_upper({6'd0, bist_status[6:1], bist_status[0] && done_seen_q}),
    .pending(wake),
    .clk(clk),
    .rst_n(rst_n),
    .command_hold(command_hold),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_space(command_space),
    .command_address(command_address),
    .command_data(command_data),
    .command_done(command_done),
    .command_read_data(command_read_data)
  );

  // RING STAGE
  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= fill_enable ? fill_data : ring_in_data;
    end
  end

endmodule
