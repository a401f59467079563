source [file join [file dirname [info script]] common.tcl]

load_libraries
read_db $out_dir/placed.odb
load_constraints
set_routing_layers -signal $routing_layers -clock $clock_layers

# CAPACITY
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# Overflow is a result here, not a stop: the congestion report and the
# figures below say where and how much.
tee -variable route_messages [list global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt]

# OVERFLOW BY LAYER
set summary {}
set overflow_total ""
set table [open $report_dir/groute_layers.txt w]
foreach line [split $route_messages "\n"] {
  if {[regexp {^\s*(M[0-9]|Total)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> layer overflow]} {
    puts $table [string trim $line]
    if {$layer eq "Total"} {
      set overflow_total $overflow
    } else {
      lappend summary [format "overflow_%s %d" $layer $overflow]
    }
  }
}
close $table
if {$overflow_total eq ""} {
  error "global route: no congestion table in the router's output"
}
lappend summary [format "overflow_total %d" $overflow_total]

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
lappend summary [format "setup_wns_ps %.1f" [worst_slack -max]]
lappend summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/groute_endpoints.txt
run_hook before_constraint_report
lappend summary [format "sdc_setup_wns_ps %.1f" [worst_slack -max]]
lappend summary [format "sdc_setup_tns_ps %.1f" [total_negative_slack -max]]

set out [open $report_dir/groute_summary.txt w]
puts $out [join $summary "\n"]
close $out

write_guides $out_dir/groute.guide
write_db $out_dir/groute.odb
