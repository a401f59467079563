source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

# TIMING ON THE OPEN EXTRACTOR'S PARASITICS
# A layout (TIMING_DEF) is timed in both modes at SS and FF on the parasitics
# that the open extractor wrote with the kit update's rules, as sign-off
# reads them. The metal stage times release 1.1's ECO this way (tag before)
# and its own result (tag after).
set tag $::env(TIMING_TAG)
set def $::env(TIMING_DEF)
set spef $::env(TIMING_SPEF)
foreach file [list $def $spef] {
  if {![file exists $file] || [file size $file] == 0} {
    error "metal_timing: $file is missing or empty"
  }
}

load_corners {SS FF}
read_def $def
load_modes
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach scene $scenes {
  read_spef -corner $scene $spef
}

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set out [open $report_dir/metal_timing_$tag.txt w]
foreach line [corner_slack_lines] {
  puts $out "${tag}_$line"
}
puts $out "${tag}_electrical_violations $electrical"
close $out
report_check_types -max_slew -max_capacitance -violators > $report_dir/metal_${tag}_electrical.txt
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/metal_${tag}_setup_ends.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $report_dir/metal_${tag}_hold_ends.txt

# THE CHANGED PATHS
# The flag registers of the U stage, and the ring node's operation byte and
# read word bits.
set endpoints [dict get {
  pib_slice {u_insert.flags[0]$_SDFF_PP0_ u_insert.flags[1]$_SDFF_PP0_ u_insert.flags[2]$_SDFF_PP0_}
  kokum_pib {u_top_ring.u_frame.ring_o_data[6]$_SDFFE_PP0P_ u_top_ring.u_frame.frame_word[1]$_DFFE_PP_
             u_top_ring.u_frame.frame_word[8]$_DFFE_PP_}
} $level]
set out [open $report_dir/metal_${tag}_paths.txt w]
foreach register $endpoints {
  set pin [get_pins -quiet "$register/D"]
  if {![llength $pin]} {
    error "metal_timing: no pin $register/D"
  }
  foreach {check scene} {max ss min ff} {
    set path [find_timing_paths -to $pin -path_delay $check -corner $scene]
    if {![llength $path]} {
      error "metal_timing: no $check path to $register/D at $scene"
    }
    puts $out [format "%-48s %-5s %-3s %8.1f ps" $register [expr {$check eq "max" ? "setup" : "hold"}] $scene \
      [get_property $path slack]]
  }
}
close $out
file delete $report_dir/metal_${tag}_paths_full.txt
foreach register $endpoints {
  report_checks -to [get_pins "$register/D"] -path_delay max -corner ss -format full_clock_expanded \
    >> $report_dir/metal_${tag}_paths_full.txt
}

# The edit may add no slew or capacitance violation to those of release 1.1.
if {$tag eq "after"} {
  set in [open $report_dir/metal_timing_before.txt]
  regexp {before_electrical_violations (\d+)} [read $in] -> before
  close $in
  if {$electrical > $before} {
    error "metal_timing: $electrical slew and capacitance violations after the edit, $before before"
  }
}
