// SRAM macros of the memory BIST bench, one of which may have a read data bit stuck at 1.
`timescale 1ns / 1ps

module rxe_faulty_sram #(
  parameter int ADDRESS_BITS = 9,
  parameter int WIDTH = 64
) (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  // PORT SELECT
  logic clock;
  logic enable;
  logic write;
  logic read;
  logic [ADDRESS_BITS-1:0] address;
  logic [WIDTH-1:0] data;
  logic [WIDTH-1:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // ARRAY
  // A write with the read enable high also returns the written word.
  logic [WIDTH-1:0] memory [2**ADDRESS_BITS];
  logic [WIDTH-1:0] read_q;

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read) begin
        read_q <= (memory[address] & ~mask) | (data & mask);
      end
    end else if (enable && read) begin
      read_q <= memory[address];
    end
  end

  // FAULT
  // +faulty_macro=NAME names the instance that holds the faulty macro (u_cluster1.g_lane[0].u_lane.u_table,
  // say), and that macro's read data bit +stuck_bit then reads 1.
  string faulty;
  string path;
  int stuck_bit = 5;
  logic [WIDTH-1:0] stuck = '0;

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) begin
      return 0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // The path is taken in a block without declarations, since one with them adds its own scope.
  initial begin
    path = $sformatf("%m");
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    if ($value$plusargs("faulty_macro=%s", faulty) && ends_with(path, {".", faulty, ".u_macro.u_array"})) begin
      if (stuck_bit < 0 || stuck_bit >= WIDTH) begin
        $error("faulty macro %s: no read data bit %0d", path, stuck_bit);
      end else begin
        stuck[stuck_bit] = 1'b1;
        $display("faulty macro %s: read data bit %0d stuck at 1", path, stuck_bit);
      end
    end
  end

  assign A_DOUT = read_q | stuck;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [8:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [8:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  rxe_faulty_sram #(
    .ADDRESS_BITS(9),
    .WIDTH(64)
  ) u_array (.*);

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [7:0] A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [7:0] A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  rxe_faulty_sram #(
    .ADDRESS_BITS(8),
    .WIDTH(16)
  ) u_array (.*);

endmodule
