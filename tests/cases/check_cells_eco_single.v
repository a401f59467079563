module check_eco_single_leaf (a, y);
  input a;
  output y;
  wire [2:0] n;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n[0]));
  BUFx2_ASAP7_75t_L u_buf (.A(n[0]), .Y(n[1]));
  NAND2x1_ASAP7_75t_R u_nand (.A(n[0]), .B(n[1]), .Y(n[2]));
  NOR2x1_ASAP7_75t_SL u_nor (.A(n[1]), .B(n[2]), .Y(y));
endmodule

module check_eco_single (a, b, y, z);
  input [31:0] a;
  input [2:0] b;
  output [31:0] y;
  output [3:0] z;
  check_eco_single_leaf u_leaf [31:0] (.a(a), .y(y));
  MAJIxp5_ASAP7_75t_R u_vote (.A(b[0]), .B(b[1]), .C(b[2]), .Y(z[0]));
  XOR2x1_ASAP7_75t_L u_parity0 (.A(b[0]), .B(b[1]), .Y(z[1]));
  XNOR2x2_ASAP7_75t_SL u_parity1 (.A(b[1]), .B(b[2]), .Y(z[2]));
  XOR2x2_ASAP7_75t_R u_parity2 (.A(b[0]), .B(b[2]), .Y(z[3]));
endmodule
