// March C- test of the cluster's five macros through their BIST ports.
module rxe_bist_ctrl
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_en,                        // registered at the cluster edge

  // MACRO PORTS
  output logic holding,                         // a pass holds or is about to hold the macros
  output logic bist_enable,
  output logic table_select,
  output logic class_select,
  output logic bist_write,
  output logic bist_read,
  output logic [TABLE_ADDR_BITS-1:0] bist_address,
  output logic bist_data,

  // COMPARE
  output logic table_compare,
  output logic class_compare,
  output logic compare_expect,
  input  logic [GROUPS-1:0] table_mismatch,
  input  logic class_mismatch,

  // RESULT
  output logic mbist_done,
  output logic mbist_fail,
  output logic [GROUPS:0] fail_flags           // class map, then table 0 to 3
);

  localparam int ELEMENTS = 6;
  localparam int DRAIN_CYCLES = 4;
  localparam logic [TABLE_ADDR_BITS-1:0] LAST_ADDRESS = '1;
  localparam int CLASS_ENTRIES = 256;

  // SEQUENCE STATE
  logic enable_previous_q;
  logic running_q;
  logic [2:0] element_q;
  logic second_q;
  logic [TABLE_ADDR_BITS-1:0] address_q;
  logic [2:0] drain_q;
  logic draining_q;

  // MARCH C- ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic two_operations;
  logic descending;
  logic operation_read;
  logic operation_value;
  logic element_end;
  logic last_element;

  assign two_operations = (element_q != 3'd0) && (element_q != 3'd5);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign operation_read = (element_q == 3'd5) || (two_operations && !second_q);

  always_comb begin
    case (element_q)
      3'd1, 3'd3: operation_value = second_q;
      3'd2, 3'd4: operation_value = !second_q;
      default: operation_value = 1'b0;
    endcase
  end

  assign element_end = (!two_operations || second_q) && (address_q == (descending ? '0 : LAST_ADDRESS));
  assign last_element = element_q == 3'(ELEMENTS - 1);

  logic start;

  assign start = mbist_en && !enable_previous_q && !running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous_q <= 1'b0;
      running_q <= 1'b0;
      element_q <= '0;
      second_q <= 1'b0;
      address_q <= '0;
      draining_q <= 1'b0;
      drain_q <= '0;
    end else begin
      enable_previous_q <= mbist_en;
      if (start) begin
        running_q <= 1'b1;
        element_q <= '0;
        second_q <= 1'b0;
        address_q <= '0;
      end else if (!mbist_en) begin
        // stopped before the end, so no result is given
        running_q <= 1'b0;
        draining_q <= 1'b0;
      end else if (running_q && !draining_q) begin
        if (two_operations && !second_q) begin
          second_q <= 1'b1;
        end else begin
          second_q <= 1'b0;
          if (element_end) begin
            if (last_element) begin
              draining_q <= 1'b1;
              drain_q <= 3'(DRAIN_CYCLES);
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? LAST_ADDRESS : '0;
            end
          end else if (descending) begin
            address_q <= address_q - 1'b1;
          end else begin
            address_q <= address_q + 1'b1;
          end
        end
      end else if (draining_q) begin
        if (drain_q == '0) begin
          draining_q <= 1'b0;
          running_q <= 1'b0;
        end else begin
          drain_q <= drain_q - 3'd1;
        end
      end
    end
  end

  // MACRO PORT REGISTERS
  logic issue;
  logic class_issue;

  assign issue = running_q && !draining_q;
  assign holding = running_q || bist_enable;
  assign class_issue = issue && (address_q < TABLE_ADDR_BITS'(CLASS_ENTRIES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_select <= 1'b0;
      class_select <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      table_select <= issue;
      class_select <= class_issue;
      bist_write <= issue && !operation_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_enable <= running_q;
      bist_read <= issue && operation_read;
      bist_address <= address_q;
      bist_data <= operation_value;
    end
  end

  // COMPARE PIPELINE
  // A read issued from these registers reaches the capture flops two edges later.
  logic [1:0] table_compare_q;
  logic [1:0] class_compare_q;
  logic [1:0] expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_compare_q <= '0;
      class_compare_q <= '0;
      expect_q <= '0;
    end else begin
      table_compare_q <= {table_compare_q[0], table_select && bist_read};
      class_compare_q <= {class_compare_q[0], class_select && bist_read};
      expect_q <= {expect_q[0], bist_data};
    end
  end

  assign table_compare = table_compare_q[1];
  assign class_compare = class_compare_q[1];
  assign compare_expect = expect_q[1];

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (start) begin
        fail_flags <= '0;
      end else begin
        fail_flags <= fail_flags | {table_mismatch, class_mismatch};
      end
      if (!mbist_en) begin
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else if (draining_q && (drain_q == '0)) begin
        mbist_done <= 1'b1;
        mbist_fail <= |fail_flags;
      end
    end
  end

endmodule
