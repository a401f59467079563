module check_unknown (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R u_inv0 (.A(a), .Y(n));
  sky130_fd_sc_hd__inv_1 u_inv1 (.A(n), .Y(y));
endmodule
