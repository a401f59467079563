# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds the test controls off, so the scan enables of the
# flops and clock gates are timed at their functional value.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# CLK: DISPATCH TRUNK
set dispatch [get_ports {ins_*}]
set_input_delay {*}$core -max 500 $dispatch
set_input_delay {*}$core -min 0 $dispatch

# CLK: CORE RESET
set_input_delay {*}$core -max 550 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# CLK: STATUS TO THE CLOSE LOGIC
set status [get_ports {sl_full sl_idle}]
set_output_delay {*}$core -max 600 $status
set_output_delay {*}$core -min 0 $status

# CLK: POSTING STREAM
set stream [get_ports {pst_valid pst_hdr pst_last pst_data[*]}]
set_output_delay {*}$core -max 300 $stream
set_output_delay {*}$core -min 0 $stream
set_input_delay {*}$core -max 300 [get_ports pst_credit]
set_input_delay {*}$core -min 0 [get_ports pst_credit]

# RING_CLK: RING NEIGHBOURS
set ring_in [get_ports {ring_rst_n ring_i_valid ring_i_data[*]}]
set ring_out [get_ports {ring_o_valid ring_o_data[*]}]
set_input_delay {*}$ring -max 4400 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4400 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# SCAN CHAINS
# Chains 0 to 2 run on clk and chain 3 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max 550 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 550 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4400 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 4400 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# CROSSINGS
# Levels cross only through two-flop synchronizers, and multi-bit words are
# held until the synchronized request samples them. A path that settles
# within one core period arrives at least one period before any edge that
# can use it, so each direction is bounded at 1000 ps without clock latency,
# and hold between the unrelated clocks is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
