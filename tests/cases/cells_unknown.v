// Netlist with a cell that the kit does not have
module chebec_rsu (clk, scan_in, scan_out);
  input clk;
  input [19:0] scan_in;
  output [19:0] scan_out;
  BUFx2_ASAP7_75t_L kept (.A(scan_in[0]), .Y(scan_out[0]));
  DELAYx9_ASAP7_75t_L unknown (.A(scan_in[1]), .Y(scan_out[1]));
endmodule
