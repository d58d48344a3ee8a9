// Formal top: the core clock, one half period a solver step
module formal_clock;
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  `CHECK check (.clk(clk));
endmodule
