module eco_case(clk, rst_n, a, b, q);
  input clk;
  input rst_n;
  input a;
  input b;
  output q;
  wire both_n;
  wire both;
  sg13g2_nand2_1 both_n_gate (
    .A(a),
    .B(b),
    .Y(both_n)
  );
  sg13g2_inv_1 both_gate (
    .A(both_n),
    .Y(both)
  );
  sg13g2_dfrbpq_1 \q_reg$_DFF_PN0_  (
    .CLK(clk),
    .D(both),
    .RESET_B(rst_n),
    .Q(q)
  );
endmodule
