module check_slvt_leaf (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n));
  BUFx2_ASAP7_75t_R u_buf (.A(n), .Y(y));
endmodule

module check_slvt_top (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire low;
  check_slvt_leaf u_leaf0 (.a(a), .y(y));
  check_slvt_leaf u_leaf1 (.a(b), .y(z));
  TIELOx1_ASAP7_75t_R u_tie (.L(low));
  INVx1_ASAP7_75t_R u_spare (.A(low), .Y());
endmodule
