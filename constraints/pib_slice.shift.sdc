# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Test mode is static during scan, while scan_en stays free so that its tree,
# the shift paths and the capture paths are all timed.
set_case_analysis 1 [get_ports test_mode]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical Liberty view only, so their delays get
# a 10% derate at every corner in place of the cells' 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CLK: FUNCTIONAL PORTS
set core_in [get_ports {rst_n ins_* pst_credit}]
set core_out [get_ports {sl_full sl_idle pst_valid pst_hdr pst_last pst_data[*]}]
set_input_delay {*}$core -max 3500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3500 $core_out
set_output_delay {*}$core -min 0 $core_out

# RING_CLK: FUNCTIONAL PORTS
set ring_in [get_ports {ring_rst_n ring_i_valid ring_i_data[*]}]
set ring_out [get_ports {ring_o_valid ring_o_data[*]}]
set_input_delay {*}$ring -max 3500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 3500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# SCAN CHAINS
# Chains 0 to 2 run on clk and chain 3 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max 3500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 3500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 3500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# SCAN ENABLE
# scan_en reaches the flops and clock gates of both clocks, so it is timed
# against each of them.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay

# CROSSINGS
# Levels cross only through two-flop synchronizers, and multi-bit words are
# held until the synchronized request samples them. Both clocks run at
# 10 ns here, so each direction is bounded at one such period without clock
# latency, and hold between the unrelated clocks is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
