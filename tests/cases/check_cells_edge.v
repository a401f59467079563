module check_edge_leaf (a, y);
  input a;
  output y;
  wire [2:0] n;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_R u_buf (.A(n[0]), .Y(n[1]));
  NAND2x1_ASAP7_75t_R u_nand (.A(n[0]), .B(n[1]), .Y(n[2]));
  NOR2x1_ASAP7_75t_L u_nor (.A(n[1]), .B(n[2]), .Y(y));
endmodule

module check_edge (a, b, y, z);
  input [23:0] a;
  input [2:0] b;
  output [23:0] y;
  output [1:0] z;
  check_edge_leaf u_leaf [23:0] (.a(a), .y(y));
  FAx1_ASAP7_75t_SL u_full (.A(b[0]), .B(b[1]), .CI(b[2]), .SN(z[0]), .CON());
  XOR2xp5_ASAP7_75t_R u_parity (.A(b[0]), .B(b[1]), .Y(z[1]));
  INVx1_ASAP7_75t_R u_inv0 (.A(b[2]), .Y());
  XNOR2xp5_ASAP7_75t_R u_even (.A(b[0]), .B(b[2]), .Y());
endmodule
