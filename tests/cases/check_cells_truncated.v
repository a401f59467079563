module check_truncated (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R u_inv0 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_inv1 (.A(n),
