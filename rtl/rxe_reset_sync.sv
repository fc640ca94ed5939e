// Reset synchronizer whose output follows the reset pin in test mode.
module rxe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synced_rst_n
);

  logic chain_rst_n;

  rxe_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(chain_rst_n)
  );

  // The synchronizer's flops sit on a scan chain, so in test mode the block's reset
  // comes straight from the pin and shifting never resets the chains.
  assign synced_rst_n = test_mode ? rst_n : chain_rst_n;

endmodule
