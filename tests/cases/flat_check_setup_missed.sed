s/^setup_wns_ss_ps .*/setup_wns_ss_ps -2.0/
