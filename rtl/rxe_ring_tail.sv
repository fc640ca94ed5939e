// Last ring stage of the block, from cluster 3 to the ring output pins.
module rxe_ring_tail (
  input  logic        ring_clock,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (ring_in_valid) begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
