module splitter (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  sg13g2_dfrbpq_1 \bank[0].u_queue.entry_value[0][0]$_DFF_PP0_  (.CLK(clk), .D(n1), .Q(q), .RESET_B(1'b1));
  sg13g2_inv_1 _000001_ (.A(d), .Y(n1));
endmodule
