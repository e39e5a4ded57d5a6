// Netlist that the cell report must reject: NAND4xp25 (four-stack, below x1), an SLVT flop, SLVT logic over the limit and one statement it cannot parse
module bad_cells (clk, a, b, c, d, y);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND4xp25_ASAP7_75t_R u_nand4 (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand2 (.A(n1), .B(q), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .QN(q));
  always @(posedge clk) q <= n3;
endmodule
