/^u_slice3\/pst_data\[48\] .* setup /s/ 80\.6 / 92.6 /
