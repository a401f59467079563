/^[[:space:]]*post_last_q[[:space:]]*<=[[:space:]]*1'b0;/d
