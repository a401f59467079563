/^ *SDFH[A-Za-z0-9_]* \\u_ring\.u_count_pull\.ring_counts\[20\]\$_SDFFE_PP0P_ /,/;$/s/\.SI([^)]*)/.SI(scan_in[0])/
