module check_eco_edge (a, b, y);
  input [3:0] a;
  input [3:0] b;
  output [11:0] y;
  XOR2x1_ASAP7_75t_R u_xor0 (.A(a[0]), .B(b[0]), .Y(y[0]));
  XOR2x2_ASAP7_75t_L u_xor1 (.A(a[1]), .B(b[1]), .Y(y[1]));
  XOR2x1_ASAP7_75t_SL u_xor2 (.A(a[2]), .B(b[2]), .Y(y[2]));
  XNOR2x1_ASAP7_75t_L u_xnor0 (.A(a[0]), .B(b[1]), .Y(y[3]));
  XNOR2x2_ASAP7_75t_R u_xnor1 (.A(a[1]), .B(b[2]), .Y(y[4]));
  AO21x1_ASAP7_75t_R u_carry (.A1(a[0]), .A2(b[0]), .B(a[3]), .Y(y[5]));
  NAND2xp5_ASAP7_75t_R u_nand (.A(a[3]), .B(b[3]), .Y(y[6]));
  INVx1_ASAP7_75t_R u_inv0 (.A(a[3]), .Y(y[7]));
  INVx1_ASAP7_75t_L u_inv1 (.A(b[3]), .Y(y[8]));
  BUFx2_ASAP7_75t_R u_buf0 (.A(a[2]), .Y(y[9]));
  BUFx2_ASAP7_75t_L u_buf1 (.A(b[2]), .Y(y[10]));
  BUFx2_ASAP7_75t_R u_buf2 (.A(b[0]), .Y(y[11]));
endmodule
