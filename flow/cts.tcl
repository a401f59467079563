source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_corners {SS FF}
read_db $out_dir/placed.odb
load_constraints
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off wants a buffer between each switching input and its logic, and
# repair under the sign-off aim adds none where a port has a delay and a
# driver. Every input with a load other than a single buffer gets one here,
# clock inputs aside, which the tree buffers.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match BUF* [lindex $loads 0]])} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name input_buf -net_name input_net
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers, which costs hold buffers on every SRAM input. The
# pins are taken off the clock before the tree is built and hung on the
# register tree afterwards, next to a register of the same clock. Hardened
# blocks stay on the tree, which balances them by the latency of their views.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $sram_masters [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && [$master isSequential] && ![$master isBlock]
          && ![string match ICG* [$master getName]]} {
        lappend registers $sink
      }
    }
    if {![llength $registers]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no register"
    }
    lappend sram_pins [list $iterm [$net getName] $registers]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off their nets"

# CLOCK TREE
tee -file $report_dir/cts_build.txt \
  [list clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew {*}$cts_options]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set hung {}
foreach entry $sram_pins {
  lassign $entry iterm root registers
  lassign [pin_centre $iterm] x y
  set best ""
  foreach sink $registers {
    set net [$sink getNet]
    if {$net eq "NULL" || [$net getName] eq $root} {
      continue
    }
    lassign [pin_centre $sink] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $sink]
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of $root near [[$iterm getInst] getName]"
  }
  # An SRAM clock pin loads a net like 40 register clock pins, which would
  # make its leaf late. It gets a buffer of its own instead, on the net that
  # drives the leaf, so that it is clocked at about the leaf's time.
  lassign $best distance leaf register
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent [$input getNet]
    }
  }
  if {$parent eq ""} {
    error "cts: leaf [$leaf getName] has no buffer in front of it"
  }
  set sram [$iterm getInst]
  $iterm connect $parent
  set location [lmap value [pin_centre $register] {expr {$value / double([$block getDbUnitsPerMicron])}}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]] \
    -buffer_name sram_clkbuf -net_name sram_clknet -location $location
  lappend hung [format "%-24s %-8s %-32s %7.1f um" [$sram getName] $root [$parent getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
set out [open $report_dir/cts_sram_clocks.txt w]
puts $out [join $hung "\n"]
close $out

# SCAN CHAINS IN TREE ORDER
source $flow_dir/scan_reorder.tcl

# OUTPUT BUFFERS
# Each output gets a buffer of its own where its driver is not already a
# buffer that drives the port alone: a gate, a hardened block's pin, or the
# last flop of a chain that the reorder has just hung on a scan output.
set master [[ord::get_db] findMaster $port_buffer]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set drivers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    } else {
      incr others
    }
  }
  if {$others == 0 && [llength $drivers] == 1 && [string match BUF* [[lindex $drivers 0] getName]]
      && ![[lindex $drivers 0] isBlock]} {
    continue
  }
  # The port keeps its net, whose name is the port's, and the driver and
  # every other load move to a new net in front of the buffer.
  set buffer [odb::dbInst_create $block $master output_buf_$count]
  set inner [odb::dbNet_create $block output_net_$count]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
if {$count} {
  global_connect
  detailed_placement
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree is built.
load_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew_built.txt

# SCAN ENABLE TREE
run_hook after_clock_tree

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, each with
# the other corner in view.
repair_design
repair_timing -setup -setup_margin $setup_margin

# BLOCK CLOCK OFFSETS
# A hardened block's outputs come straight from registers at its edge, and
# the top captures many of them through a single gate. The two clock paths
# share little more than the root, so the early and late derates alone leave
# such paths short of hold at the fast corner, however well the tree is
# balanced. Each block is clocked a little later by buffers in front of its
# clock pin, one at a time, while the worse of hold into it and hold out of
# it improves and setup out of it stays above block_offset_setup_keep, or
# where it was. The pin is found by the clock's name.
proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc own_registers {clock kind} {
  lmap pin [all_registers -clock $clock $kind] {
    expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : $pin}
  }
}

# Takes an inserted buffer out again, its loads back on the net before it.
proc remove_inserted_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set offsets {}
foreach clock $block_offset_clocks {
  set registers [own_registers $clock -clock_pins]
  set data_pins [own_registers $clock -data_pins]
  foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_macro] || [string match $sram_masters [get_property $inst ref_name]]} {
      continue
    }
    set name [get_full_name $inst]
    set clock_pin [get_pins -quiet $name/$clock]
    if {$clock_pin eq ""} {
      continue
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set hold_in [list -from $registers -to $inputs -path_delay min -scenes {ff shift_ff}]
    set hold_out [list -from $outputs -to $data_pins -path_delay min -scenes {ff shift_ff}]
    set setup_out [list -from $outputs -to $data_pins -path_delay max -scenes ss]
    set slacks [list [worst_slack_of {*}$hold_in] [worst_slack_of {*}$hold_out] [worst_slack_of {*}$setup_out]]
    set before $slacks
    set buffers 0
    while {$buffers < $block_offset_limit && [lindex $slacks 1] < [lindex $slacks 0]} {
      set buffer [insert_buffer -buffer_cell $block_offset_buffer -load_pins $clock_pin \
        -buffer_name block_clkbuf -net_name block_clknet]
      estimate_parasitics -placement
      set trial [list [worst_slack_of {*}$hold_in] [worst_slack_of {*}$hold_out] [worst_slack_of {*}$setup_out]]
      if {min([lindex $trial 0], [lindex $trial 1]) <= min([lindex $slacks 0], [lindex $slacks 1])
          || [lindex $trial 2] < min([lindex $slacks 2], $block_offset_setup_keep)} {
        remove_inserted_buffer [get_full_name $buffer]
        estimate_parasitics -placement
        break
      }
      set slacks $trial
      incr buffers
    }
    lappend offsets [format "%-12s %-8s %d buffers  hold in %6.1f to %6.1f  hold out %6.1f to %6.1f  setup out %6.1f to %6.1f" \
      $name $clock $buffers [lindex $before 0] [lindex $slacks 0] [lindex $before 1] [lindex $slacks 1] \
      [lindex $before 2] [lindex $slacks 2]]
  }
}
set out [open $report_dir/cts_block_offsets.txt w]
puts $out [join $offsets "\n"]
close $out

# HOLD
# The delay cells in hold_cells are barred elsewhere, and serve hold repair
# alone.
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
# Where hold_takes_setup is set, hold repair may spend setup slack: a hold
# miss fails at every frequency, a setup miss only shows in the reports.
set hold_options {}
if {[info exists hold_takes_setup] && $hold_takes_setup} {
  lappend hold_options -allow_setup_violations
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_options
if {[llength $hold_cells]} {
  set_dont_use $hold_cells
}
run_hook after_repair

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# SCAN ENABLE TREE FIGURES
# Buffers and inverters from the port to the scan enable pins, the deepest
# level and the largest fanout of any net on the way.
proc scan_enable_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list [list $net 0]]
  set buffers 0
  set depth 0
  set fanout 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$level + 1}]]
          }
        }
      }
    }
    set fanout [expr {max($fanout, $loads)}]
    set depth [expr {max($depth, $level)}]
  }
  list $buffers $depth $fanout
}

# REPORTS
estimate_parasitics -placement
report_cell_mix $report_dir/cts_cells.txt
set summary [list [format "utilization_pct %.2f" [core_utilization]]]
lappend summary {*}[corner_slack_lines]
lassign [scan_enable_tree $scan_enable_port] buffers depth fanout
lappend summary "scan_enable_buffers $buffers" "scan_enable_depth $depth" "scan_enable_max_fanout $fanout"
report_clock_skew > $report_dir/cts_skew.txt
report_clock_skew -hold -corner ff >> $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $report_dir/cts_endpoints.txt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/cts_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $report_dir/cts_hold_endpoints.txt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

run_hook before_constraint_report
lappend summary {*}[lmap line [corner_slack_lines] {string cat sdc_ $line}]
set out [open $report_dir/cts_summary.txt w]
puts $out [join $summary "\n"]
close $out

# DATABASE
run_hook before_write
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
