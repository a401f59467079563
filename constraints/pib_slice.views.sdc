# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# MODE
# The top times the slice through these views in both of its modes, so
# test_mode and scan_en stay free and their arcs are written. The top's own
# case analysis holds them where a mode needs it.

# PORT LOADS
# No driving cell is set, because the written model would count it into
# every arc. Uncertainty and derates are left to the top, which applies its
# own to the model.
set_load 4 [all_outputs]
