s/^hold_wns_ff_ps .*/hold_wns_ff_ps 10.9/
