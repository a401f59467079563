/^[[:space:]]*sl_idle[[:space:]]*<=[[:space:]]*1'b0;/d
