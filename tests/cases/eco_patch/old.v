module eco_case(clk, rst_n, a, b, q);
  input clk;
  input rst_n;
  input a;
  input b;
  output q;
  wire both;
  sg13g2_and2_1 both_gate (
    .A(a),
    .B(b),
    .X(both)
  );
  sg13g2_dfrbpq_1 \q_reg$_DFF_PN0_  (
    .CLK(clk),
    .D(both),
    .RESET_B(rst_n),
    .Q(q)
  );
endmodule
