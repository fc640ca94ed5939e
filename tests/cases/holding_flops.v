// Three flops: one holds on an enable, one loads every cycle and one toggles every cycle.
module holding_flops (
  input clk,
  input rst_n,
  input enable,
  input data,
  output hold_q,
  output load_q,
  output toggle_q
);
  wire enable_n;
  wire hold_mux;
  wire hold_next;
  wire load_data;
  wire toggle_next;

  // HOLDING FLOP
  sg13g2_inv_1 enable_inverter (.A(enable), .Y(enable_n));
  sg13g2_a22oi_1 hold_select (.A1(hold_q), .A2(enable_n), .B1(data), .B2(enable), .Y(hold_mux));
  sg13g2_inv_1 hold_inverter (.A(hold_mux), .Y(hold_next));
  sg13g2_dfrbpq_1 hold_flop (.CLK(clk), .D(hold_next), .RESET_B(rst_n), .Q(hold_q));

  // LOADING FLOP
  sg13g2_buf_1 load_buffer (.A(data), .X(load_data));
  sg13g2_dfrbpq_1 load_flop (.CLK(clk), .D(load_data), .RESET_B(rst_n), .Q(load_q));

  // TOGGLING FLOP
  sg13g2_inv_1 toggle_inverter (.A(toggle_q), .Y(toggle_next));
  sg13g2_dfrbpq_1 toggle_flop (.CLK(clk), .D(toggle_next), .RESET_B(rst_n), .Q(toggle_q));
endmodule
