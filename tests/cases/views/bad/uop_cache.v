module uop_cache (clk);
  input clk;
endmodule
