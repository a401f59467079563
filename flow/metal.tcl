source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/incremental.tcl

set start_dir $::env(METAL_START)
foreach file [list $start_dir/final.odb $flow_dir/metal/$level.tcl] {
  if {![file exists $file] || [file size $file] == 0} {
    error "metal: $file is missing or empty"
  }
}

load_corners {SS FF}
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set summary {}

set start_cells [standard_cells]
set start_pins [net_pins]
set start_fill [llength [lmap inst [$block getInsts] {
  expr {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] ? $inst : [continue]}
}]]

# EDIT PRIMITIVES
# An edit names the gates it expects in release 1.1's netlist with their
# connections, so that a different start stops the stage instead of wiring
# the wrong nets.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc expect_cell {name master pins} {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "metal: $name is [[$inst getMaster] getName], not $master"
  }
  dict for {pin net} $pins {
    if {[pin_net $inst $pin] ne $net} {
      error "metal: $name/$pin is on [pin_net $inst $pin], not $net"
    }
  }
  return $inst
}

# The gate that drives a register's D pin.
proc d_driver {register} {
  set net [[[find_inst $register] findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "metal: nothing drives $register/D"
}

# A name beginning with @ is a net of the edit, made on first use.
proc edit_net {name} {
  set block [ord::get_db_block]
  if {[string index $name 0] eq "@"} {
    set name metal_[string range $name 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

set rewires {}
proc rewire {name pin net} {
  global rewires
  set iterm [[find_inst $name] findITerm $pin]
  set old [pin_net [find_inst $name] $pin]
  $iterm disconnect
  $iterm connect [edit_net $net]
  lappend rewires [list $name $pin $old [[edit_net $net] getName]]
}

# SPARES
# A spare is free while every input hangs on its cluster's tie net and its
# output is open. Each gate of an edit takes the nearest free spare of its
# kind to the placed pins of the nets it joins.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# An existing net counts at its driver, a net of the edit at the cells
# already on it, so an edit is best written from the register back.
proc net_anchor {nets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach name $nets {
    set net [edit_net $name]
    set members {}
    foreach iterm [$net getITerms] {
      if {[string index $name 0] eq "@" || [$iterm isOutputSignal]} {
        lappend members [$iterm getInst]
      }
    }
    foreach inst $members {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set spares_used {}
proc spare_gate {role master pins} {
  global spares_used dbu
  set block [ord::get_db_block]
  set anchor [net_anchor [dict values $pins]]
  if {![llength $anchor]} {
    error "metal: gate $role joins no placed pin"
  }
  lassign $anchor anchor_x anchor_y
  set best ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]
        || ![spare_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $anchor_x)
                        + abs(([$box yMin] + [$box yMax]) / 2.0 - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $master for gate $role"
  }
  lassign $best distance inst

  # Placement made the spares and their tie nets dont_touch for repair and
  # the clock tree; the one taken is released from it.
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
    }
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: $master has no pin $pin"
    }
    $iterm disconnect
    $iterm connect [edit_net $net]
  }
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  lassign [$inst getLocation] x y
  lappend spares_used [list $role [$inst getName] $master $cluster \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / $dbu}]]
  return [$inst getName]
}

# EDIT
source $flow_dir/metal/$level.tcl

# CHECKS OF THE EDIT
# Every cell must stand as it stood, fill included, and a used spare must
# have left its tie net on every input.
set end_cells [standard_cells]
set failures {}
if {$end_cells ne $start_cells} {
  lappend failures "the standard cells changed"
}
set end_fill [llength [lmap inst [$block getInsts] {
  expr {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$end_fill != $start_fill} {
  lappend failures "fill and taps changed from $start_fill to $end_fill"
}
foreach entry $spares_used {
  set inst [find_inst [lindex $entry 1]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && ($net eq "NULL" || [string match spare_*_low [$net getName]])} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not wired"
    }
  }
}

# TOUCHED NETS
# A net is touched where its pins changed, and only those lose their wires.
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
    lappend failures "clock net $name would be rerouted"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# REPORTS
set out [open $report_dir/metal_spares.txt w]
puts $out [format "%-16s %-22s %-22s %8s %9s %9s %9s" gate spare master cluster x_um y_um from_um]
foreach entry $spares_used {
  lassign $entry role name master cluster x y distance
  puts $out [format "%-16s %-22s %-22s %8s %9.2f %9.2f %9.2f" $role $name $master $cluster $x $y $distance]
}
close $out
set out [open $report_dir/metal_rewires.txt w]
foreach entry $rewires {
  puts $out [join $entry "  "]
}
close $out
set out [open $out_dir/touched_nets.txt w]
puts $out [join [lsort $touched] "\n"]
close $out

set free 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [spare_free $inst]} {
    incr free
  }
}
lappend summary "spares_used [llength $spares_used]" "spares_free $free" "rewired_pins [llength $rewires]" \
  "nets_touched [llength $touched]" "cells_changed [expr {$end_cells ne $start_cells}]"
set out [open $report_dir/metal_edit_summary.txt w]
puts $out [join $summary "\n"]
close $out
if {[llength $failures]} {
  error "metal: [join $failures {; }]"
}

write_def $out_dir/edited.def
write_db $out_dir/edited.odb
puts "metal: [llength $spares_used] spares, [llength $touched] touched nets"
