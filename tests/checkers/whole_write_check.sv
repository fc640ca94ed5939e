// WHOLE TABLE WRITES
// A checker of the 64-state derivative's table writes for the project's own mutant run
// (make s64-mutants), added to the bench's files there and never to sign-off's bench, whose
// rules keep a bench from reaching inside the design. It is bound to every table macro, so
// that a functional write which takes part of an entry is seen whether or not a scanned
// byte reads the entry before the rest of it is written. BIST writes go through the macro's
// own BIST port and are left out.
module rxe_whole_write_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic [9:0] A_ADDR,
  input logic [63:0] A_BM,
  input logic A_BIST_EN
);
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b1 && A_MEN === 1'b1 && A_WEN === 1'b1 && A_BM !== {64{1'b1}}) begin
      $display("ERROR %m: table write of entry %0d with bit mask %h, not the whole entry", A_ADDR, A_BM);
      $display("BENCH FAIL");
    end
  end
endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist rxe_whole_write_check u_whole_write_check (.*);
