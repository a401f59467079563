/^ *SDFH[A-Za-z0-9_]* \\u_insert\.w_link_next\[0\]\$_DFF_P_ /,/;$/s/\.CLK([^)]*)/.CLK(ring_clk)/
