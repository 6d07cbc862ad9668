// Gated synthesis of the same register: a gate whose enable is an AND of two inputs.
module top (clk, scan_en, load, hold_n, d, q);
  input clk;
  input scan_en;
  input load;
  input hold_n;
  input d;
  output q;
  wire enable;
  wire gclk;
  sg13g2_and2_1 enable_and (
    .A(load),
    .B(hold_n),
    .X(enable)
  );
  sg13g2_slgcp_1 gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gclk)
  );
  sg13g2_dfrbpq_1 reg_q (
    .CLK(gclk),
    .D(d),
    .RESET_B(hold_n),
    .Q(q)
  );
endmodule
