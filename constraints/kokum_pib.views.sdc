# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# MODE
# The chip times the block through these views in the functional and the
# scan modes, so test_mode and scan_en are left free and their arcs are
# written. The chip's own case analysis sets them for each mode.

# PORT LOADS
# No driving cell is set, because the model would add its delay to every
# arc. The port delays of the modes are left out too, since the written model
# does not change with them. Uncertainty and derates belong to the chip.
set_load 4 [all_outputs]
