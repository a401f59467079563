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

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# CLK: RECORDS
set records [get_ports {rec_*}]
set_input_delay {*}$core -max 400 $records
set_input_delay {*}$core -min 0 $records

# CLK: CAPTURE ENGINE
set engine [get_ports {cap_close_req cap_ready}]
set_output_delay {*}$core -max 500 $engine
set_output_delay {*}$core -min 0 $engine

# CLK: POSTING LISTS
set postings [get_ports {post_valid post_hdr post_last post_data[*]}]
set_output_delay {*}$core -max 450 $postings
set_output_delay {*}$core -min 0 $postings

# RING_CLK: REGISTER RING
set ring_in [get_ports {ring_i_valid ring_i_data[*]}]
set ring_out [get_ports {ring_o_valid ring_o_data[*]}]
set_input_delay {*}$ring -max 3600 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 3600 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# SCAN CHAINS
# Bit 4s+c carries chain c of slice s, and the top's own chains are bits 32
# to 37. Chain 3 of each slice and the top's chain 37 run on ring_clk.
set ring_bits {3 7 11 15 19 23 27 31 37}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 38} {incr bit} {
  if {$bit in $ring_bits} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 3600 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 3600 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# RESETS
# rst_n and ring_rst_n assert asynchronously and reach only the clear pins
# of their two-flop reset synchronizers, which time the release. The bound
# keeps each pin-to-synchronizer net within one core period, and hold does
# not apply to an asynchronous input.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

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
