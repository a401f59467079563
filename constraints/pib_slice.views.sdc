# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# MODE
# The top times the slice through these views in both of its modes, so
# test_mode and scan_en stay free and their arcs are written. The top's own
# case analysis holds them where a mode needs it.

# VARIATION
# The slice's own derates are set, because the model writes them into its
# setup and hold checks, which the top cannot derate. Its delay arcs are
# written without them, and the top applies its own derates to those.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT LOADS
# No driving cell is set, because the written model would count it into
# every arc. Uncertainty is left to the top, which applies its own.
set_load 4 [all_outputs]
