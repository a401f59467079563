/^u_slice3\/pst_data\[120\] .* hold /d
