source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# The finished level is read as the repair stages read it: both corners, both
# modes, the flow's constraints and hooks, and the parasitics of the finish.
load_corners {SS FF}
read_db $out_dir/final.odb
load_modes
read_spef $out_dir/final_ss.spef

# ENDPOINTS
# The 200 worst endpoints of each side, mode and corner, in ps
set out [open $report_dir/correlate_flow.txt w]
foreach mode {func shift} {
  foreach corner {ss ff} {
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    foreach {side check} {max setup min hold} {
      puts $out [format "worst %s %s %s %.1f" $mode $corner $check \
        [worst_slack -$side -corner $scene]]
      set paths [find_timing_paths -path_delay $side -corner $scene -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack]
      foreach path [lrange $paths 0 199] {
        puts $out [format "end %s %s %s %.1f %s" $mode $corner $check \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
close $out
