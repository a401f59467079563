/^ *SDFH[A-Za-z0-9_]* \\u_reset\.slice_ring_rst_n\[4\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b1)/
