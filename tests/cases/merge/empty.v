// Bad case: a module without cells.
module top (clk);
  input clk;
endmodule
