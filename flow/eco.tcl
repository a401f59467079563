source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/incremental.tcl

set start_dir $::env(ECO_START)
set kit_dir $::env(KIT_DIR)
set kit_lef $kit_dir/asap7_tech_1x_201209.lef
set kit_rules $kit_dir/rcx_patterns.rules
set kit_rc $kit_dir/setRC.tcl
foreach file [list $start_dir/final.odb $kit_lef $kit_rules $kit_rc] {
  if {![file exists $file] || [file size $file] == 0} {
    error "eco: $file is missing or empty"
  }
}

load_corners {SS FF}
read_db $start_dir/final.odb
load_modes
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set summary {}

# What the ECO may never touch: the supply grid, the pins in their order,
# the macros and the outline.
proc fixed_layout {} {
  set block [ord::get_db_block]
  set grid {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        lappend grid [list [$net getName] [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return [dict create grid $grid pins $pins macros $macros outline $outline]
}

set start_cells [standard_cells]
set start_pins [net_pins]
set start_layout [fixed_layout]
lappend summary "frozen_cells [dict size $start_cells]"

# TIMING FIGURES
# Setup and hold WNS of both modes at SS and FF, in ps.
proc slack_lines {tag} {
  set lines {}
  foreach mode {func shift} {
    foreach corner {ss ff} {
      set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
      foreach {check flag} {setup -max hold -min} {
        lappend lines [format "%s_%s_wns_%s_%s_ps %.1f" $tag $check $mode $corner [worst_slack $flag -corner $scene]]
      }
    }
  }
  return $lines
}

# OLD KIT
# The frozen layout as the platform's rules extract it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/old_kit.spef
read_spef $out_dir/old_kit.spef
lappend summary {*}[slack_lines old_kit]

# UPDATED TECHNOLOGY
# Area and edge capacitance of each layer that the kit's LEF gives replace
# those of the database, so that the ECO's database carries the new kit.
set tech [ord::get_db_tech]
set tech_lines {}
set in [open $kit_lef]
set layer NULL
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} $line -> value]} {
    lappend tech_lines [format "%-4s area %.6g to %.6g pF/um2" [$layer getName] [$layer getCapacitance] $value]
    $layer setCapacitance $value
  } elseif {$layer ne "NULL" && [regexp {^\s*EDGECAPACITANCE\s+(\S+)\s*;} $line -> value]} {
    lappend tech_lines [format "%-4s edge %.6g to %.6g pF/um" [$layer getName] [$layer getEdgeCapacitance] $value]
    $layer setEdgeCapacitance $value
  }
}
close $in
set out [open $report_dir/eco_tech.txt w]
puts $out [join $tech_lines "\n"]
close $out
lappend summary "kit_lef_capacitances [llength $tech_lines]"

# NEW KIT
source $kit_rc
extract_parasitics -ext_model_file $kit_rules
write_spef $out_dir/new_kit.spef
read_spef $out_dir/new_kit.spef
lappend summary {*}[slack_lines new_kit]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.txt

# INCREMENTAL SESSION
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
remove_fillers
global_route -start_incremental

# BANNED CELLS
# The kit update bans these classes in every threshold. Each banned instance
# is rebuilt from allowed cells of its own threshold, where a name with @
# stands for a net inside the replacement. A majority cell or full adder
# often stands in a carry chain, so its latest input (late) takes the one
# gate nearest the output, and the other two (early, other) feed the gates
# that work beside it.
set banned_pattern {^(FAx1|HAxp5|MAJIxp5|MAJx2|MAJx3|XOR2xp5|XNOR2xp5)_ASAP7_75t_(R|L|SL)$}
set replacements {
  XOR2xp5  {{XOR2x1 {A A B B Y Y}}}
  XNOR2xp5 {{XNOR2x1 {A A B B Y Y}}}
  MAJx2    {{AND2x2 {A early B other Y @both}} {OR2x2 {A early B other Y @either}}
            {AO21x2 {A1 late A2 @either B @both Y Y}}}
  MAJx3    {{AND2x2 {A early B other Y @both}} {OR2x2 {A early B other Y @either}}
            {AO21x2 {A1 late A2 @either B @both Y Y}}}
  MAJIxp5  {{AND2x2 {A early B other Y @both}} {OR2x2 {A early B other Y @either}}
            {AOI21x1 {A1 late A2 @either B @both Y Y}}}
  HAxp5    {{NAND2x1 {A A B B Y CON}} {XNOR2x1 {A A B B Y SN}}}
  FAx1     {{XOR2x1 {A early B other Y @half}} {XNOR2x1 {A @half B late Y SN}}
            {AOI22x1 {A1 early A2 other B1 @half B2 late Y CON}}}
}
set symmetric_inputs {MAJx2 {A B C} MAJx3 {A B C} MAJIxp5 {A B C} FAx1 {A B CI}}

# An input's setup slack on the new parasitics, with an unconstrained pin
# taken as the earliest.
proc input_slack {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e30}
}

# A net is loaded when something besides its driver reads it.
proc loaded {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set readers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  expr {$readers > 0}
}

# The parts that drive a loaded output of the old cell, and the parts that
# feed those.
proc needed_parts {parts nets} {
  set needed {}
  foreach part $parts {
    set output [dict get [lindex $part 1] Y]
    if {[string index $output 0] ne "@" && [dict exists $nets $output] && [loaded [dict get $nets $output]]} {
      lappend needed $part
    }
  }
  foreach part $parts {
    set output [dict get [lindex $part 1] Y]
    if {[string index $output 0] ne "@" || $part in $needed} {
      continue
    }
    foreach user $needed {
      if {$output in [dict values [lindex $user 1]]} {
        set needed [linsert $needed 0 $part]
        break
      }
    }
  }
  return $needed
}

set db [ord::get_db]
set banned [lmap inst [$block getInsts] {
  expr {[regexp $banned_pattern [[$inst getMaster] getName]] ? $inst : [continue]}
}]
# Every input is ranked before the first cell is rebuilt, while the whole
# layout still has its parasitics.
set roles [dict create]
foreach inst $banned {
  regexp $banned_pattern [[$inst getMaster] getName] -> class vt
  if {![dict exists $symmetric_inputs $class]} {
    continue
  }
  set name [$inst getName]
  set by_slack [lsort -real -index 1 [lmap pin [dict get $symmetric_inputs $class] {
    list $pin [input_slack $name/$pin]
  }]]
  foreach role {late early other} entry $by_slack {
    dict set roles $name $role [lindex $entry 0]
  }
}

set replaced {}
set rebuilt_at [dict create]
foreach inst $banned {
  regexp $banned_pattern [[$inst getMaster] getName] -> class vt
  set name [$inst getName]
  set location [$inst getLocation]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  if {[dict exists $roles $name]} {
    dict for {role pin} [dict get $roles $name] {
      dict set nets $role [dict get $nets $pin]
    }
  }
  set parts [dict get $replacements $class]
  if {[llength $parts] == 1 && [lindex $parts 0 1] eq {A A B B Y Y}} {
    $inst swapMaster [$db findMaster [lindex $parts 0 0]_ASAP7_75t_$vt]
    lappend replaced "$name $class resized"
    continue
  }
  set parts [needed_parts $parts $nets]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  set index 0
  foreach part $parts {
    lassign $part cell pin_map
    set new [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] ${name}_eco$index]
    foreach {pin source} $pin_map {
      if {[string index $source 0] eq "@"} {
        set net [$block findNet ${name}_eco_[string range $source 1 end]]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block ${name}_eco_[string range $source 1 end]]
        }
      } else {
        set net [dict get $nets $source]
      }
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    dict set rebuilt_at ${name}_eco$index $location
    incr index
  }
  lappend replaced "$name $class [llength $parts] cells [join [lmap part $parts {lindex $part 0}] { }]"
}
if {[llength $banned]} {
  global_connect
}
lappend summary "banned_found [llength $banned]"
set out [open $report_dir/eco_banned.txt w]
puts $out [join $replaced "\n"]
close $out

# FIRST PASS
# The rebuilt cells are legalized and routed before any repair, because
# their nets have no parasitics until then and timing would read them as
# ideal wires.
route_changes $start_cells $start_pins rebuilt $kit_rules eco
lappend summary {*}[slack_lines rebuilt]

# REPAIR ON THE NEW PARASITICS
# Each repair runs only where the new kit breaks its target, because the
# repairs also pad what still passes and would change cells for nothing.
# Setup repair swaps no pins, which also keeps it from rebuilding logic.
set scenes {ss ff shift_ss shift_ff}
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set violations [electrical_violations]
lappend summary "electrical_violations_before $violations"

# The top's setup margin covers the slice views at the boundary: flat timing
# of the frozen release read its worst boundary path 37.4 ps worse than the
# top timed through the views, and the ECO release missed by 16.4 ps flat
# where the views read +4.6 ps.
set setup_margin [dict get {pib_slice 0 kokum_pib 40} $level]
set worst_setup [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -corner $scene}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -min -corner $scene}]]
set repair_setup [expr {$worst_setup < $setup_margin}]
set repair_hold [expr {$worst_hold < $hold_margin}]
lappend summary "repair_setup $repair_setup" "repair_hold $repair_hold"

if {$violations || $repair_setup || $repair_hold} {
  set before_cells [standard_cells]
  set before_pins [net_pins]
  global_route -start_incremental
  if {$violations} {
    repair_design
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }

  # Every frozen cell that is still as it was is locked from hold repair
  # on, so that hold repair only adds cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]
        || [dict get $start_cells $name] ne [cell_entry $inst]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {$repair_hold} {
    if {[llength $hold_cells]} {
      unset_dont_use $hold_cells
    }
    set hold_options {}
    if {[info exists hold_takes_setup] && $hold_takes_setup} {
      lappend hold_options -allow_setup_violations
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_options
    if {[llength $hold_cells]} {
      set_dont_use $hold_cells
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  route_changes $before_cells $before_pins repaired $kit_rules eco
}

# FILLER CELLS
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# DATABASE AND HAND-OFF FILES
run_hook before_write
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [list TAPCELL* {*}$fill_cells] $out_dir/final.v

# PARASITICS OF THE NEW KIT
# The kit has one set of rules, as the platform had, so the corners' files
# are the same.
extract_parasitics -ext_model_file $kit_rules
foreach corner {ss tt ff} {
  write_spef $out_dir/final_$corner.spef
}
read_spef $out_dir/final_ss.spef
lappend summary {*}[slack_lines eco]
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/eco_endpoints.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $report_dir/eco_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
lappend summary "electrical_violations_after [electrical_violations]"

# CHANGES
# Each standard cell of the frozen layout is unchanged, resized, moved or
# removed, and each new one is added. A cell that is resized and moved
# counts twice, as sign-off counts it.
set end_cells [standard_cells]
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    dict lappend changes removed $name
    continue
  }
  set end_entry [dict get $end_cells $name]
  if {[lindex $end_entry 0] ne [lindex $entry 0]} {
    dict lappend changes resized $name
  }
  if {[lrange $end_entry 1 end] ne [lrange $entry 1 end]} {
    dict lappend changes moved $name
  }
}
dict for {name entry} $end_cells {
  if {![dict exists $start_cells $name]} {
    dict lappend changes added $name
  }
}
set changed 0
foreach kind {added removed resized moved} {
  set count [llength [dict get $changes $kind]]
  lappend summary "cells_$kind $count"
  incr changed $count
}
set share [expr {double($changed) / [dict size $start_cells]}]
lappend summary [format "changed_share %.4f" $share]

# WHERE THE REBUILT CELLS LANDED
# Distance from the banned cell's place after legalization, and the frozen
# cells that moved within 5 um of one.
set dbu [$block getDbUnitsPerMicron]
set distances {}
dict for {name location} $rebuilt_at {
  lassign [[$block findInst $name] getLocation] x y
  lappend distances [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu)}]
}
if {[llength $distances]} {
  lappend summary [format "rebuilt_cells %d" [llength $distances]]
  lappend summary [format "rebuilt_displacement_max_um %.2f" [tcl::mathfunc::max {*}$distances]]
  lappend summary [format "rebuilt_displacement_mean_um %.2f" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}
set near 0
foreach name [dict get $changes moved] {
  lassign [[$block findInst $name] getLocation] x y
  dict for {rebuilt location} $rebuilt_at {
    if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) <= 5 * $dbu} {
      incr near
      break
    }
  }
}
lappend summary "moved_near_rebuilt $near"

# WHAT REPAIR DID, AND WHERE
# A cell belongs to the unit of its name's first level. A cell that repair
# named itself (hold12, rebuffer7) takes the unit of its first load that has
# one.
proc unit_of {inst {depth 0}} {
  if {[regexp {^([^./]+)[./]} [$inst getName] -> unit]} {
    return $unit
  }
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  if {$depth < 8} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set unit [unit_of [$load getInst] [expr {$depth + 1}]]
          if {$unit ne "top"} {
            return $unit
          }
        }
      }
    }
  }
  return top
}

set kinds {hold_buffers repair_buffers replacements other_added resized}
set by_kind [dict create]
set by_unit [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$name in [dict get $changes resized]} {
    set kind resized
  } elseif {[regexp {_eco[0-9]+$} $name]} {
    set kind replacements
  } elseif {[string match hold* $name]} {
    set kind hold_buffers
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set kind repair_buffers
  } else {
    set kind other_added
  }
  dict incr by_kind $kind
  dict update by_unit [unit_of $inst] counts {
    dict incr counts $kind
  }
}
foreach kind $kinds {
  lappend summary "repair_$kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]"
}
foreach unit [lsort [dict keys $by_unit]] {
  set counts [dict get $by_unit $unit]
  lappend summary "repair_in $unit [join [lmap kind $kinds {
    expr {[dict exists $counts $kind] ? "$kind [dict get $counts $kind]" : [continue]}
  }]]"
}
set out [open $report_dir/eco_changes.txt w]
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] {
    puts $out "$kind $name"
  }
}
close $out

# CHECKS
# The stage fails on a banned cell, on more change than the specification
# allows, or on anything of the fixed layout that moved.
report_cell_mix $report_dir/eco_cells.txt
set banned_left [llength [lmap inst [$block getInsts] {
  expr {[regexp $banned_pattern [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
lappend summary "banned_left $banned_left"
set failures {}
if {$banned_left} {
  lappend failures "$banned_left banned cells remain"
}
if {$share > 0.08} {
  lappend failures [format "%.2f%% of the frozen cells changed, over 8%%" [expr {100 * $share}]]
}
set end_layout [fixed_layout]
foreach part {grid pins macros outline} {
  set same [expr {[dict get $start_layout $part] eq [dict get $end_layout $part]}]
  lappend summary "${part}_unchanged $same"
  if {!$same} {
    lappend failures "the $part changed"
  }
}

# BY THE CONSTRAINTS
run_hook before_constraint_report
lappend summary {*}[slack_lines eco_sdc]
set out [open $report_dir/eco_summary.txt w]
puts $out [join $summary "\n"]
close $out
if {[llength $failures]} {
  error "eco: [join $failures {; }]"
}
