# INCREMENTAL CHANGES TO A ROUTED LAYOUT
# Shared by the stages that change a routed layout in place: the kit-update
# ECO and the hold repair on the open extractor's parasitics. They record the
# standard cells and the pins of each net before a change, and route_changes
# then legalizes and routes only what the change touched.

# FROZEN STATE
# Standard cells by name with master, place and orientation, taps, fillers
# and macros aside.
proc cell_entry {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc standard_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [cell_entry $inst]
  }
  return $cells
}

# The pins of each signal net, to find the nets whose wires must go.
proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# LEGALIZE AND ROUTE
# Every cell that the step before left as it was is locked while the placer
# legalizes the new and resized ones. A net loses its wires where its pins
# changed or one of its cells was added, resized or moved, the router routes
# those nets alone, and the given rules extract the whole layout again. The
# caller has started the incremental global route. Reports are named after
# the stage (prefix), figures after the pass (tag).
proc route_changes {before_cells before_pins tag rules prefix} {
  global report_dir out_dir route_options antenna_margin summary
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]
        || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set reroute [dict create]
  dict for {name entry} [standard_cells] {
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $entry} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  lappend summary "nets_rerouted_$tag [dict size $reroute]"
  global_route -end_incremental

  # The router can stop on a pin that has lost its access points, also on a
  # net that the ECO did not touch. That pin's nets lose their wires as well
  # and the route is run once more.
  set route_try 1
  while {[catch {tee -variable drt_messages [list detailed_route -output_drc $report_dir/${prefix}_drc.rpt \
      -verbose 1 {*}$route_options]} message]} {
    if {![info exists drt_messages]} {
      set drt_messages ""
    }
    set text "$message\n$drt_messages"
    set stuck [regexp -all -inline {No access point for (\S+[^.\s])} $text]
    if {$route_try > 1 || ![string match *DRT-1231* $text] || ![llength $stuck]} {
      error "$prefix: detailed route failed: $message"
    }
    foreach {match pin} $stuck {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    incr route_try
  }
  lappend summary "route_tries_$tag $route_try"

  # Rerouted long nets can break the antenna rules again.
  set antennas [check_antennas -report_file $report_dir/${prefix}_antennas.txt]
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/${prefix}_drc.rpt -verbose 1 {*}$route_options
    set antennas [check_antennas -report_file $report_dir/${prefix}_antennas.txt]
  }
  set drc_count 0
  if {[file exists $report_dir/${prefix}_drc.rpt]} {
    set in [open $report_dir/${prefix}_drc.rpt]
    foreach line [split [read $in] "\n"] {
      if {[string match "*violation type:*" $line]} {
        incr drc_count
      }
    }
    close $in
  }
  lappend summary "drc_count_$tag $drc_count" "antenna_violations_$tag $antennas"

  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/${tag}.spef
  read_spef $out_dir/${tag}.spef
}
