module chebec_rsu (clk);
  input clk;
endmodule
