// First ring stage of the block, node 4 with the top registers, and the reset synchronizers.
module rxe_ring_head
  import rxe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                test_mode,

  output logic                core_rst_n,
  output logic                ring_sync_rst_n,
  output logic                ring_clock,          // ring_clk, or clk in test_mode

  input  logic                ring_in_valid,
  input  logic [15:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [15:0]         ring_out_data,

  // core domain
  output logic [CLUSTERS-1:0] dispatch_enable,
  output logic [CLUSTERS-1:0] gate_force,
  input  logic [CLUSTERS-1:0] gate_enable,
  input  logic [TAG_BITS:0]   entries_used,
  input  logic                mbist_done,
  input  logic                mbist_fail,
  input  logic [CLUSTERS-1:0] fail_flags
);

  localparam logic [8:0] ADDRESS_DISPATCH_ENABLE = 9'd1;
  localparam logic [8:0] ADDRESS_GATE_FORCE = 9'd2;
  localparam logic [8:0] ADDRESS_ACTIVE = 9'd3;

  logic                fill_enable;
  logic [15:0]         fill_data;
  logic [12:0]         status_upper;
  logic [CLUSTERS+1:0] bist_status;
  logic                command_valid;
  logic                command_write;
  logic [2:0]          command_space;
  logic [8:0]          command_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]         command_data;     // registers take the low bits
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]         command_read_data;
  logic [CLUSTERS-1:0] dispatch_enable_q;
  logic [CLUSTERS-1:0] gate_force_q;

  // RING CLOCK
  rxe_clock_mux u_ring_clock_mux (
    .clock_0(ring_clk),
    .clock_1(clk),
    .select(test_mode),
    .clock(ring_clock)
  );

  // RESET SYNCHRONIZERS
  rxe_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .synced_rst_n(core_rst_n)
  );

  rxe_reset_sync u_ring_reset_sync (
    .clk(ring_clock),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .synced_rst_n(ring_sync_rst_n)
  );

  // HEAD STAGE
  always_ff @(posedge ring_clock or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (ring_in_valid) begin
      ring_out_data <= fill_enable ? fill_data : ring_in_data;
    end
  end

  // STATUS FROM THE CORE
  // The BIST results change only at the start and end of a pass, so each bit is
  // synchronized on its own. DONE and FAIL rise on one core edge but may resolve a
  // ring cycle apart, so DONE shows only after a cycle in which FAIL has settled.
  logic                done_seen_q;

  rxe_sync #(
    .WIDTH(CLUSTERS + 2)
  ) u_status_sync (
    .clk(ring_clock),
    .rst_n(ring_sync_rst_n),
    .d({fail_flags, mbist_fail, mbist_done}),
    .q(bist_status)
  );

  always_ff @(posedge ring_clock or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      done_seen_q <= 1'b0;
    end else begin
      done_seen_q <= bist_status[0];
    end
  end

  assign status_upper = {{(13 - CLUSTERS - 2){1'b0}}, bist_status[CLUSTERS+1:1], bist_status[0] && done_seen_q};

  // NODE 4
  rxe_ring_bridge #(
    .BROADCAST(1'b0),
    .CORE_REGISTERS(1'b1),
    .CORE_MEMORIES(1'b0)
  ) u_bridge (
    .ring_clk(ring_clock),
    .ring_rst_n(ring_sync_rst_n),
    .node_id(3'(NODE_TOP)),
    .frame_valid(ring_in_valid),
    .frame_data(ring_in_data),
    .fill_enable(fill_enable),
    .fill_data(fill_data),
    .status_upper(status_upper),
    // verilator lint_off PINCONNECTEMPTY
    .pending(),
    // verilator lint_on PINCONNECTEMPTY
    .clk(clk),
    .rst_n(core_rst_n),
    .command_hold(1'b0),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_space(command_space),
    .command_address(command_address),
    .command_data(command_data),
    .command_done(command_valid),
    .command_read_data(command_read_data)
  );

  // CORE REGISTERS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dispatch_enable_q <= '1;
      gate_force_q <= '0;
    end else if (command_valid && command_write && command_space == 3'(SPACE_REGISTERS)) begin
      if (command_address == ADDRESS_DISPATCH_ENABLE) begin
        dispatch_enable_q <= command_data[CLUSTERS-1:0];
      end
      if (command_address == ADDRESS_GATE_FORCE) begin
        gate_force_q <= command_data[CLUSTERS-1:0];
      end
    end
  end

  always_comb begin
    command_read_data = '0;
    if (command_space == 3'(SPACE_REGISTERS)) begin
      case (command_address)
        ADDRESS_DISPATCH_ENABLE: command_read_data[CLUSTERS-1:0] = dispatch_enable_q;
        ADDRESS_GATE_FORCE: command_read_data[CLUSTERS-1:0] = gate_force_q;
        ADDRESS_ACTIVE: command_read_data[CLUSTERS+TAG_BITS:0] = {entries_used, gate_enable};
        default: command_read_data = '0;
      endcase
    end
  end

  assign dispatch_enable = dispatch_enable_q;
  assign gate_force = gate_force_q;

endmodule
