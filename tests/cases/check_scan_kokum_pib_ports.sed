/^ *pib_slice u_slice0 /,/;$/s/^\( *\)scan_in\[2\],/\1scan_in[1],/
