set flow_dir   [file dirname [file normalize [info script]]]
set level      $::env(DESIGN_TOP)
set out_dir    $::env(LEVEL_OUT)
set report_dir $out_dir/reports
set platform   $::env(PLATFORM_DIR)
file mkdir $report_dir

source $flow_dir/$level/settings.tcl

# A trial run may change settings from a file of its own.
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} {
  source $::env(FLOW_TRIAL_SETTINGS)
}

# LIBRARIES
# corner is SS unless a stage asks for another one, and exactly one corner is
# loaded in any session.
proc load_libraries {{corner SS}} {
  global platform
  set lib_dir $platform/lib/NLDM

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_LEFS) {
    read_lef $macro
  }

  foreach vt $::env(SYNTH_VTS) {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty $lib
  }

  # The flops and clock cells keep the first threshold. Synthesis uses no
  # scan flop, but placement may size the scan flops of that threshold.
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

# Tool-specific commands sit in hook files outside the flow; a missing hook is
# simply not run.
proc run_hook {name} {
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    puts "hook $name"
    uplevel #0 [list source $hook]
  }
}

# What reading the constraints prints is kept for the CI checks.
proc load_constraints {} {
  tee -variable ::sdc_messages [list read_sdc $::env(LEVEL_SDC)]
  source $::env(PLATFORM_DIR)/setRC.tcl
  run_hook after_constraints
}

# CELL COUNTS
# Classes that the kit update bans, and the threshold mix.
proc report_cell_mix {file} {
  set counts [dict create cells 0 flops 0 slvt 0 lvt 0 rvt 0 taps 0 fill 0]
  set banned [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[string match FILL* $name] || [string match DECAP* $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    if {[$master isSequential]} {
      dict incr counts flops
    }
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_L  { dict incr counts lvt }
      *_ASAP7_75t_R  { dict incr counts rvt }
    }
    if {[regexp {^(FA|HA|MAJ)} $name] || [regexp {^X(N)?OR2xp5} $name]} {
      regsub {_ASAP7_75t_.*$} $name "" class
      dict incr banned $class
    }
  }
  set cells [dict get $counts cells]
  set fa [expr {[dict exists $banned FAx1] ? [dict get $banned FAx1] : 0}]
  set maj 0
  dict for {class number} $banned {
    if {[string match MAJ* $class]} {
      incr maj $number
    }
  }
  set replace_pct [expr {$cells ? 100.0 * (3 * $fa + $maj) / $cells : 0.0}]

  set out [open $file w]
  puts $out [format "%-24s %8d" cells $cells]
  puts $out [format "%-24s %8d" flops [dict get $counts flops]]
  puts $out [format "%-24s %8d" taps [dict get $counts taps]]
  foreach vt {lvt rvt slvt} {
    puts $out [format "%-24s %8d %6.2f%%" $vt [dict get $counts $vt] \
      [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0.0}]]
  }
  set total_banned 0
  dict for {class number} $banned {
    puts $out [format "%-24s %8d" "banned $class" $number]
    incr total_banned $number
  }
  puts $out [format "%-24s %8d" "banned total" $total_banned]
  puts $out [format "%-24s %8.2f%%" "eco replacement cost" $replace_pct]
  close $out

  set in [open $file]
  puts [read $in]
  close $in
}

# UTILIZATION
# Cells, taps and macros over the core, as the placement check counts it.
proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILL* $name] || [string match DECAP* $name]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {100.0 * $used / $core_area}]
}
