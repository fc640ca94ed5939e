// One rule group: transition table and the two-cycle recurrence of both flows.
module rxe_lane
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SLOT
  input  logic slot_byte,                       // a byte of slot_flow
  input  logic slot_flow,
  input  logic slot_first,                      // first byte of a segment
  input  logic slot_last,                       // last byte of a segment
  input  logic [CLASS_BITS-1:0] slot_class,
  input  logic [GROUP_BITS-1:0] slot_context,   // this group's part of the segment context
  input  logic slot_access,                     // ring access to this table
  input  logic access_write,
  input  logic [TABLE_ADDR_BITS-1:0] access_address,
  input  logic [ENTRY_BITS-1:0] access_data,

  // SEGMENT RESULT
  output logic done_valid,
  output logic done_flow,
  output logic [STATE_BITS-1:0] done_state,
  output logic [FLAG_BITS-1:0] done_flags,
  output logic done_hit,
  output logic [RULE_BITS-1:0] done_rule,

  // RING READ
  output logic access_done,
  output logic [ENTRY_BITS-1:0] read_data,

  // BIST
  input  logic bist_enable,
  input  logic bist_select,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [TABLE_ADDR_BITS-1:0] bist_address,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  output logic bist_mismatch
);

  // ISSUE STAGE
  logic issue_byte_q;
  logic issue_flow_q;
  logic issue_first_q;
  logic issue_last_q;
  logic issue_access_q;
  logic use_next_q;
  logic [CLASS_BITS-1:0] class_q;
  logic [STATE_BITS-1:0] held_state_q;
  logic [FLAG_BITS-1:0] held_flags_q;
  logic enable_q;
  logic write_q;

  // READ STAGE
  logic read_byte_q;
  logic read_flow_q;
  logic read_last_q;
  logic read_access_q;

  // UPDATE STAGE
  logic update_byte_q;
  logic update_flow_q;
  logic update_last_q;
  logic update_access_q;
  logic [ENTRY_BITS-1:0] entry_q;
  logic [ENTRY_BITS-1:0] read_data_macro;
  logic [TABLE_ADDR_BITS-1:0] table_address;

  // FLOW REGISTERS
  logic [STATE_BITS-1:0] state_q [FLOWS];
  logic [FLAG_BITS-1:0] flags_q [FLOWS];
  logic hit_q [FLOWS];
  logic [RULE_BITS-1:0] rule_q [FLOWS];

  // ENTRY FIELDS
  logic [FLAG_BITS-1:0] entry_set;
  logic [FLAG_BITS-1:0] entry_clear;
  logic [STATE_BITS-1:0] entry_default;
  logic [STATE_BITS-1:0] entry_alternative;
  logic [FLAG_BITS-1:0] entry_mask;
  logic [FLAG_BITS-1:0] entry_value;
  logic [RULE_BITS-1:0] entry_rule;
  logic entry_report;

  assign entry_set = entry_q[SET_LSB +: FLAG_BITS];
  assign entry_clear = entry_q[CLEAR_LSB +: FLAG_BITS];
  assign entry_default = entry_q[DEFAULT_LSB +: STATE_BITS];
  assign entry_alternative = entry_q[ALTERNATIVE_LSB +: STATE_BITS];
  assign entry_mask = entry_q[MASK_LSB +: FLAG_BITS];
  assign entry_value = entry_q[VALUE_LSB +: FLAG_BITS];
  assign entry_rule = entry_q[RULE_LSB +: RULE_BITS];
  assign entry_report = entry_q[REPORT_BIT];

  // ISSUE
  // The next byte of a flow continues from the state computed in its update cycle
  // when the flow's previous turn read a byte; otherwise the address starts from
  // a held state: the new segment's context, the flow's state register or the ring address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_byte_q <= 1'b0;
      issue_flow_q <= 1'b0;
      issue_first_q <= 1'b0;
      issue_last_q <= 1'b0;
      issue_access_q <= 1'b0;
      use_next_q <= 1'b0;
    end else begin
      issue_byte_q <= slot_byte;
      issue_flow_q <= slot_flow;
      issue_first_q <= slot_byte && slot_first;
      issue_last_q <= slot_last;
      issue_access_q <= slot_access;
      use_next_q <= slot_byte && !slot_first && read_byte_q;
    end
  end

  always_ff @(posedge clk) begin
    class_q <= slot_access ? access_address[CLASS_BITS-1:0] : slot_class;
    if (slot_access) begin
      held_state_q <= access_address[TABLE_ADDR_BITS-1:CLASS_BITS];
    end else if (slot_first) begin
      held_state_q <= slot_context[STATE_BITS-1:0];
    end else begin
      held_state_q <= state_q[slot_flow];
    end
    if (slot_first) begin
      held_flags_q <= slot_context[GROUP_BITS-1:STATE_BITS];
    end
  end

  // Memory enables clear synchronously, so a reset edge never cuts a macro cycle short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= slot_byte || slot_access;
      write_q <= slot_access && access_write;
    end
  end

  // READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_byte_q <= 1'b0;
      read_flow_q <= 1'b0;
      read_last_q <= 1'b0;
      read_access_q <= 1'b0;
      update_byte_q <= 1'b0;
      update_flow_q <= 1'b0;
      update_last_q <= 1'b0;
      update_access_q <= 1'b0;
    end else begin
      read_byte_q <= issue_byte_q;
      read_flow_q <= issue_flow_q;
      read_last_q <= issue_last_q;
      read_access_q <= issue_access_q;
      update_byte_q <= read_byte_q;
      update_flow_q <= read_flow_q;
      update_last_q <= read_last_q;
      update_access_q <= read_access_q;
    end
  end

  // Read data goes straight from the macro pins into these flops, which the
  // slow-corner access time leaves no room to gate.
  always_ff @(posedge clk) begin
    entry_q <= read_data_macro;
  end

  // UPDATE
  logic [FLAG_BITS-1:0] flags_old;
  logic guard;
  logic [FLAG_BITS-1:0] flags_new;
  logic [STATE_BITS-1:0] state_new;
  logic hit_old;

  assign flags_old = flags_q[update_flow_q];
  assign hit_old = hit_q[update_flow_q];
  assign guard = (flags_old & entry_mask) == entry_value;
  assign flags_new = (flags_old & ~entry_clear) | entry_set;
  assign state_new = guard ? entry_alternative : entry_default;
  assign table_address = use_next_q ? {state_new, class_q} : {held_state_q, class_q};

  // The issue stage always belongs to the same flow as the update stage, so a new
  // segment's context is loaded in the same edge that commits the last byte of the old one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        state_q[flow] <= '0;
        flags_q[flow] <= '0;
        hit_q[flow] <= 1'b0;
        rule_q[flow] <= '0;
      end
    end else begin
      if (issue_first_q) begin
        state_q[issue_flow_q] <= held_state_q;
        flags_q[issue_flow_q] <= held_flags_q;
      end else if (update_byte_q) begin
        state_q[update_flow_q] <= state_new;
        flags_q[update_flow_q] <= flags_new;
      end

      if (update_byte_q && update_last_q) begin
        hit_q[update_flow_q] <= 1'b0;
      end else if (update_byte_q && entry_report && !hit_old) begin
        hit_q[update_flow_q] <= 1'b1;
        rule_q[update_flow_q] <= entry_rule;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_flow <= 1'b0;
    end else begin
      done_valid <= update_byte_q && update_last_q;
      done_flow <= update_flow_q;
    end
  end

  always_ff @(posedge clk) begin
    if (update_byte_q && update_last_q) begin
      done_state <= state_new;
      done_flags <= flags_new;
      done_hit <= hit_old || entry_report;
      if (hit_old) begin
        done_rule <= rule_q[update_flow_q];
      end else if (entry_report) begin
        done_rule <= entry_rule;
      end else begin
        done_rule <= '0;
      end
    end
  end

  assign access_done = update_access_q;
  assign read_data = entry_q;

  // BIST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_compare && (entry_q != {ENTRY_BITS{bist_expect}});
    end
  end

  // TABLE
  rxe_table_ram u_table (
    .clk(clk),
    .enable(enable_q),
    .write(write_q),
    .address(table_address),
    .write_data(access_data),
    .read_data(read_data_macro),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data({ENTRY_BITS{bist_data}})
  );

endmodule
