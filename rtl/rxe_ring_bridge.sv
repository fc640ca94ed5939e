// Ring packet collector and four-phase handshake into a core clock domain.
module rxe_ring_bridge #(
  parameter bit BROADCAST = 1'b1,       // accept node 7
  parameter bit CORE_REGISTERS = 1'b0,  // register addresses above 0 go to the core
  parameter bit CORE_MEMORIES = 1'b1    // spaces 1 to 5 go to the core
) (
  // RING DOMAIN
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [2:0] node_id,
  input  logic frame_valid,
  input  logic [15:0] frame_data,
  output logic fill_enable,
  output logic [15:0] fill_data,
  input  logic [12:0] status_upper,     // STATUS bits 15:3
  output logic pending,

  // CORE DOMAIN
  input  logic clk,
  input  logic rst_n,
  input  logic command_hold,            // a request waits, unserved, while this is high
  output logic command_valid,
  output logic command_write,
  output logic [2:0] command_space,
  output logic [8:0] command_address,
  output logic [63:0] command_data,
  input  logic command_done,
  input  logic [63:0] command_read_data
);

  localparam logic [2:0] NODE_BROADCAST = 3'd7;
  localparam logic [2:0] SPACE_REGISTERS = 3'd0;
  localparam logic [2:0] SPACE_CLASS = 3'd1;
  localparam logic [2:0] SPACE_LAST_TABLE = 3'd5;
  localparam logic [2:0] SPACE_FETCH = 3'd7;

  // RING SIDE STATE
  logic [2:0] frame_index_q;
  logic [15:0] header_q;
  logic fetch_q;
  logic blocked_q;
  logic complete_blocked_q;
  logic [12:0] packet_header_q;
  logic [63:0] packet_data_q;
  logic complete_local_q;
  logic complete_core_q;
  logic queued_q;
  logic request_q;
  logic pending_q;
  logic dropped_q;
  logic overrun_q;
  logic [63:0] read_data_q;
  logic superseded_q;                   // a register read was taken during the handshake
  logic [12:0] holding_header_q;
  logic [63:0] holding_data_q;
  logic ack_sync;

  // CORE SIDE STATE
  logic request_sync;
  logic seen_low_q;
  logic busy_q;
  logic ack_q;
  logic core_dropped_q;
  logic [63:0] core_read_data_q;

  // HEADER DECODE
  logic [15:0] header;
  logic [2:0] node;
  logic write;
  logic [2:0] space;
  logic [8:0] address;
  logic addressed;
  logic fetch;
  logic local_access;
  logic core_access;
  logic [2:0] frames_needed;
  logic complete;
  logic blocked;

  assign header = (frame_index_q == 3'd0) ? frame_data : header_q;
  assign node = header[15:13];
  assign write = header[12];
  assign space = header[11:9];
  assign address = header[8:0];

  assign addressed = (node == node_id) || (BROADCAST && (node == NODE_BROADCAST));
  assign fetch = (node == node_id) && !write && (space == SPACE_FETCH);
  assign local_access = addressed && (space == SPACE_REGISTERS) && !(CORE_REGISTERS && (address != '0));
  assign core_access = addressed && (((space == SPACE_REGISTERS) && CORE_REGISTERS && (address != '0))
                                     || ((space >= SPACE_CLASS) && (space <= SPACE_LAST_TABLE) && CORE_MEMORIES));

  always_comb begin
    if (!write) begin
      frames_needed = 3'd0;
    end else if (space > SPACE_CLASS) begin
      frames_needed = 3'd4;
    end else begin
      frames_needed = 3'd1;
    end
  end

  assign complete = frame_valid && (frame_index_q == frames_needed) && (local_access || core_access);

  // A packet whose header arrives while an access waits is ignored whole, even
  // when the waiting access leaves before the packet ends, because its first
  // frames were never captured.
  assign blocked = (frame_index_q == 3'd0) ? queued_q : blocked_q;

  // COLLECTOR
  // A waiting access keeps its header and data, so a blocked packet captures nothing.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_index_q <= '0;
      header_q <= '0;
      fetch_q <= 1'b0;
      blocked_q <= 1'b0;
      packet_header_q <= '0;
      complete_local_q <= 1'b0;
      complete_core_q <= 1'b0;
      complete_blocked_q <= 1'b0;
    end else begin
      if (!frame_valid) begin
        frame_index_q <= '0;
      end else if (frame_index_q != 3'd7) begin
        frame_index_q <= frame_index_q + 3'd1;
      end

      if (frame_valid && (frame_index_q == 3'd0)) begin
        header_q <= frame_data;
        fetch_q <= fetch;
        blocked_q <= queued_q;
      end

      if (complete && !blocked) begin
        packet_header_q <= header[12:0];
      end

      complete_local_q <= complete && !blocked && local_access;
      complete_core_q <= complete && !blocked && core_access;
      complete_blocked_q <= complete && blocked;
    end
  end

  logic data_frame;
  logic [1:0] data_slot;

  assign data_frame = (frame_index_q != 3'd0) && (frame_index_q <= 3'd4);
  assign data_slot = frame_index_q[1:0] - 2'd1;

  // Each word of the packet has its own case item. An indexed part-select here
  // became a shift with a select wider than the frame in Yosys's Verilog output,
  // which Verilator read as zero for every word above the first.
  always_ff @(posedge ring_clk) begin
    if (frame_valid && addressed && !blocked && data_frame) begin
      case (data_slot)
        2'd0: packet_data_q[15:0] <= frame_data;
        2'd1: packet_data_q[31:16] <= frame_data;
        2'd2: packet_data_q[47:32] <= frame_data;
        default: packet_data_q[63:48] <= frame_data;
      endcase
    end
  end

  // FETCH FILL
  assign fill_enable = frame_valid && fetch_q && data_frame;
  assign fill_data = read_data_q[{data_slot, 4'd0} +: 16];

  // HANDSHAKE, RING SIDE
  logic idle;
  logic ack_event;
  logic load;
  logic local_go;
  logic local_write_status;
  logic request_next;
  logic queued_next;
  logic [15:0] status;

  rxe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ack_q),
    .q(ack_sync)
  );

  // The acknowledge synchronizer resets to 1, so after a ring reset the holding
  // register is not loaded until the core side is seen to have dropped its acknowledge.
  assign idle = !request_q && !ack_sync;
  assign ack_event = request_q && ack_sync;
  assign load = idle && (queued_q || complete_core_q);
  assign local_go = complete_local_q;
  assign local_write_status = local_go && packet_header_q[12] && (packet_header_q[8:0] == '0);
  assign status = {status_upper, pending_q, overrun_q, dropped_q};

  always_comb begin
    request_next = request_q;
    queued_next = queued_q;
    if (ack_event) begin
      request_next = 1'b0;
    end
    if (load) begin
      request_next = 1'b1;
      queued_next = 1'b0;
    end else if (complete_core_q) begin
      queued_next = 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      queued_q <= 1'b0;
      pending_q <= 1'b0;
      dropped_q <= 1'b0;
      overrun_q <= 1'b0;
      read_data_q <= '0;
      superseded_q <= 1'b0;
    end else begin
      request_q <= request_next;
      queued_q <= queued_next;
      pending_q <= request_next || queued_next;

      // STATUS
      if (ack_event && core_dropped_q) begin
        dropped_q <= 1'b1;
      end else if (local_write_status && packet_data_q[0]) begin
        dropped_q <= 1'b0;
      end
      if (complete_blocked_q) begin
        overrun_q <= 1'b1;
      end else if (local_write_status && packet_data_q[1]) begin
        overrun_q <= 1'b0;
      end

      // READ DATA
      if (local_go && !packet_header_q[12]) begin
        read_data_q <= (packet_header_q[8:0] == '0) ? {48'd0, status} : '0;
      end else if (ack_event && !core_dropped_q && !holding_header_q[12]) begin
        if (!superseded_q) begin
          read_data_q <= core_read_data_q;
        end
      end

      // A register read taken while a core access is in its handshake is the newer read, so the
      // core's read data is then dropped. No register read is taken while an access is queued.
      if (load) begin
        superseded_q <= 1'b0;
      end else if (local_go && !packet_header_q[12] && request_q) begin
        superseded_q <= 1'b1;
      end
    end
  end

  // Holding register, deliberately without reset so that neither reset changes it under the other side.
  always_ff @(posedge ring_clk) begin
    if (load) begin
      holding_header_q <= packet_header_q;
      holding_data_q <= packet_data_q;
    end
  end

  assign pending = pending_q;

  // HANDSHAKE, CORE SIDE
  rxe_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_q),
    .q(request_sync)
  );

  // The synchronizer shows its reset value for two cycles after the core reset,
  // so the request is not looked at until it shows a sampled value.
  logic [1:0] settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (settle_q != 2'd2) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  // A request already high when the core leaves reset may have been served before
  // the reset, so it is acknowledged as dropped and not performed again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      core_dropped_q <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      if (settle_q != 2'd2) begin
        seen_low_q <= 1'b0;
      end else if (!request_sync) begin
        seen_low_q <= 1'b1;
        ack_q <= 1'b0;
      end else if (!ack_q && !busy_q) begin
        if (!seen_low_q) begin
          ack_q <= 1'b1;
          core_dropped_q <= 1'b1;
        end else if (!command_hold) begin
          command_valid <= 1'b1;
          busy_q <= 1'b1;
        end
      end
      if (busy_q && command_done) begin
        busy_q <= 1'b0;
        ack_q <= 1'b1;
        core_dropped_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && command_done) begin
      core_read_data_q <= command_read_data;
    end
  end

  // The command is read straight from the holding register, which is stable while the request is high.
  assign command_write = holding_header_q[12];
  assign command_space = holding_header_q[11:9];
  assign command_address = holding_header_q[8:0];
  assign command_data = holding_data_q;

endmodule
