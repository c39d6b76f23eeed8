// Placed netlist with no cells

module port_partition (clk, rst_n);
  input clk;
  input rst_n;
endmodule
