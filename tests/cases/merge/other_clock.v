// Bad case: the register is clocked by another port in the plain netlist.
module top (clk, other_clk, scan_en, load, hold_n, d, q);
  input clk;
  input other_clk;
  input scan_en;
  input load;
  input hold_n;
  input d;
  output q;
  wire mux_x;
  sg13g2_mux2_1 mux (
    .A0(q),
    .A1(d),
    .S(load),
    .X(mux_x)
  );
  sg13g2_dfrbpq_1 reg_q (
    .CLK(other_clk),
    .D(mux_x),
    .RESET_B(hold_n),
    .Q(q)
  );
endmodule
