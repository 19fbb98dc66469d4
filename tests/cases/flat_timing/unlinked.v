module dgr_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire n;
  DFFHQNx1_ASAP7_75t_R keep (.CLK(clk), .D(d), .QN(n));
  MISSING_CELL_X1 lost (.A(n), .Y(q));
endmodule
