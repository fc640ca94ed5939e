// Byte slots for both flows and the class map read of each byte.
module rxe_classifier
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FLOW HEADS
  input  logic [FLOWS-1:0] head_valid,
  input  logic [FLOWS-1:0][7:0] head_byte,
  input  logic [FLOWS-1:0] head_last,
  output logic [FLOWS-1:0] take,

  // RING ACCESS
  input  logic access_valid,
  input  logic access_write,
  input  logic [2:0] access_space,
  input  logic [7:0] access_address,
  input  logic [15:0] access_data,              // from the access register, a cycle later

  // SLOT TO THE LANES
  output logic slot_byte,
  output logic slot_flow,
  output logic slot_first,
  output logic slot_last,
  output logic [GROUPS-1:0] slot_access,
  output logic [GROUPS*CLASS_BITS-1:0] slot_classes,
  output logic class_done,
  output logic [15:0] class_read_data,

  // BIST
  input  logic bist_enable,
  input  logic bist_select,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_address,
  input  logic bist_data,
  input  logic bist_compare,
  input  logic bist_expect,
  output logic bist_mismatch
);

  // SLOT CHOICE
  // Each flow owns every other cycle, so a flow's byte enters the lanes exactly
  // when its previous byte leaves the table read. A ring access takes the slot of
  // whichever flow owns the cycle.
  logic flow_q;
  logic [FLOWS-1:0] open_q;
  logic class_access;
  logic table_access;
  logic take_byte;
  logic [1:0] table_lane;

  assign class_access = access_valid && (access_space == 3'(SPACE_CLASS));
  assign table_access = access_valid && (access_space >= 3'(SPACE_TABLE0)) && (access_space < 3'(SPACE_TABLE0 + GROUPS));
  assign table_lane = 2'(access_space - 3'(SPACE_TABLE0));
  assign take_byte = !access_valid && head_valid[flow_q];

  always_comb begin
    take = '0;
    take[flow_q] = take_byte;
  end

  // STAGE 0: CLASS MAP ADDRESS
  logic byte0_q;
  logic flow0_q;
  logic first0_q;
  logic last0_q;
  logic [GROUPS-1:0] access0_q;
  logic class_access0_q;
  logic enable_q;
  logic write_q;
  logic [7:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flow_q <= 1'b0;
      open_q <= '0;
      byte0_q <= 1'b0;
      flow0_q <= 1'b0;
      first0_q <= 1'b0;
      last0_q <= 1'b0;
      access0_q <= '0;
      class_access0_q <= 1'b0;
    end else begin
      flow_q <= !flow_q;
      if (take_byte) begin
        open_q[flow_q] <= !head_last[flow_q];
      end
      byte0_q <= take_byte;
      flow0_q <= flow_q;
      first0_q <= !open_q[flow_q];
      last0_q <= head_last[flow_q];
      access0_q <= table_access ? (GROUPS'(1) << table_lane) : '0;
      class_access0_q <= class_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= take_byte || class_access;
      write_q <= class_access && access_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= access_valid ? access_address : head_byte[flow_q];
  end

  // STAGE 1: CLASS MAP READ
  logic byte1_q;
  logic flow1_q;
  logic first1_q;
  logic last1_q;
  logic [GROUPS-1:0] access1_q;
  logic class_access1_q;
  logic [15:0] read_data_macro;
  logic [15:0] classes_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte1_q <= 1'b0;
      flow1_q <= 1'b0;
      first1_q <= 1'b0;
      last1_q <= 1'b0;
      access1_q <= '0;
      class_access1_q <= 1'b0;
      slot_byte <= 1'b0;
      slot_flow <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_access <= '0;
      class_done <= 1'b0;
    end else begin
      byte1_q <= byte0_q;
      flow1_q <= flow0_q;
      first1_q <= first0_q;
      last1_q <= last0_q;
      access1_q <= access0_q;
      class_access1_q <= class_access0_q;
      slot_byte <= byte1_q;
      slot_flow <= flow1_q;
      slot_first <= byte1_q && first1_q;
      slot_last <= byte1_q && last1_q;
      slot_access <= access1_q;
      class_done <= class_access1_q;
    end
  end

  // STAGE 2: CLASS CAPTURE
  always_ff @(posedge clk) begin
    classes_q <= read_data_macro;
  end

  assign slot_classes = classes_q;
  assign class_read_data = classes_q;

  // BIST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_compare && (classes_q != {16{bist_expect}});
    end
  end

  // CLASS MAP
  rxe_class_ram u_class_map (
    .clk(clk),
    .enable(enable_q),
    .write(write_q),
    .address(address_q),
    .write_data(access_data),
    .read_data(read_data_macro),
    .bist_enable(bist_enable),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data({16{bist_data}})
  );

endmodule
