# LIBRARIES OF SEVERAL CORNERS
# Stages from the clock tree on time setup and hold in one session, so each
# corner becomes a scene of its own, named in lower case (ss, ff). The cells
# barred from use are those of load_libraries.
proc load_corners {corners} {
  global platform
  set lib_dir $platform/lib/NLDM
  define_corners {*}[string tolower $corners]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_LEFS) {
    read_lef $macro
  }

  foreach corner $corners {
    set scene [string tolower $corner]
    set files {}
    foreach vt $::env(SYNTH_VTS) {
      foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
      }
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files {*}$::env(MACRO_LIBS_$corner)
    foreach file $files {
      read_liberty -corner $scene $file
    }
    set ::corner_liberty($scene) $files
  }

  set_dont_use $::env(DONT_USE)
  set first [string map {VT ""} [lindex $::env(SYNTH_VTS) 0]]
  unset_dont_use [list SDFH*_ASAP7_75t_$first]
  foreach vt $::env(SYNTH_VTS) {
    set tag [string map {VT ""} $vt]
    if {$tag ne $first} {
      set_dont_use [list DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag]
    }
  }
}

# TIMING FIGURES
# Setup at the slow corner and hold at the fast one, in ps, as summary lines.
proc corner_slack_lines {} {
  set lines {}
  lappend lines [format "setup_wns_ss_ps %.1f" [worst_slack -max -corner ss]]
  lappend lines [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner ss]]
  lappend lines [format "setup_wns_ff_ps %.1f" [worst_slack -max -corner ff]]
  lappend lines [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner ff]]
  lappend lines [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner ff]]
  lappend lines [format "hold_wns_ss_ps %.1f" [worst_slack -min -corner ss]]
  if {"shift_ff" in [lmap scene [sta::scenes] {$scene name}]} {
    lappend lines [format "shift_setup_wns_ss_ps %.1f" [worst_slack -max -corner shift_ss]]
    lappend lines [format "shift_hold_wns_ff_ps %.1f" [worst_slack -min -corner shift_ff]]
    lappend lines [format "shift_hold_wns_ss_ps %.1f" [worst_slack -min -corner shift_ss]]
  }
  return $lines
}

# MODES
# Behind the clock tree both modes are timed together, so that repair also
# sees the shift paths, which the functional mode holds off by case analysis.
# Each mode gets a scene for every corner; func keeps the plain corner names.
proc load_modes {} {
  global platform
  set ::clock_tree_built 1
  tee -variable ::sdc_messages [list read_sdc -mode func $::env(LEVEL_SDC)]
  read_sdc -mode shift $::env(LEVEL_SHIFT_SDC)
  foreach scene [lsort [array names ::corner_liberty]] {
    define_scene shift_$scene -mode shift -liberty $::corner_liberty($scene)
  }
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  run_hook after_constraints
}
