module slvt_heavy (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
