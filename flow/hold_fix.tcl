source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/incremental.tcl

# HOLD ON THE OPEN EXTRACTOR'S PARASITICS
# The routed level is timed on the parasitics that the open extractor wrote
# (flow/extract_rcx.tcl), which read as sign-off reads them. In the repair
# step, ends that miss the hold margin there get delay cells, and only the
# nets that these touch are routed again. The report step times the result
# on its own extraction. Both steps write the setup and hold figures.
set step $::env(HOLD_FIX_STEP)
set spef $::env(RCX_SPEF)
if {$step ni {repair report}} {
  error "hold_fix: HOLD_FIX_STEP is $step, not repair or report"
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "hold_fix: $spef is missing or empty"
}

load_corners {SS FF}
read_db $out_dir/[expr {$step eq "repair" ? "routed" : "fixed_db"}].odb
load_modes
set_routing_layers -signal $routing_layers -clock $clock_layers

# Every scene reads the same file: the platform has one set of rules.
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach scene $scenes {
  read_spef -corner $scene $spef
}
proc worst_hold {} {
  tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack -min -corner $scene}]
}

if {$step eq "report"} {
  set out [open $report_dir/hold_fix_summary.txt a]
  puts $out [join [lmap line [corner_slack_lines] {string cat rcx_after_ $line}] "\n"]
  close $out
  report_checks -path_delay min -corner ff -group_path_count 10 -format end > $report_dir/hold_fix_after_hold.txt
  report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/hold_fix_after_setup.txt
} else {
  set summary [lmap line [corner_slack_lines] {string cat rcx_before_ $line}]
  report_checks -path_delay min -corner ff -group_path_count 10 -format end > $report_dir/hold_fix_before_hold.txt
  set missed [expr {[worst_hold] < $rcx_hold_margin}]
  lappend summary "rcx_hold_margin_ps $rcx_hold_margin" "hold_repair $missed"

  if {$missed} {
    set before_cells [standard_cells]
    set before_pins [net_pins]
    global_route -start_incremental

    # Every cell is locked, so that the repair adds delay cells and the placer
    # moves nothing else; ends that meet the margin keep what they have.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    if {[llength $hold_cells]} {
      unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $rcx_hold_margin -hold_missed_only \
      -max_buffer_percent $hold_buffer_percent
    if {[llength $hold_cells]} {
      set_dont_use $hold_cells
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    set added 0
    foreach name [dict keys [standard_cells]] {
      if {![dict exists $before_cells $name]} {
        incr added
      }
    }
    lappend summary "cells_added $added"
    route_changes $before_cells $before_pins hold $platform/rcx_patterns.rules hold_fix
    lappend summary {*}[lmap line [corner_slack_lines] {string cat own_after_ $line}]
  }

  run_hook before_write
  write_db $out_dir/fixed_db.odb
  write_def $out_dir/fixed.def
  set out [open $report_dir/hold_fix_summary.txt w]
  puts $out [join $summary "\n"]
  close $out
}
