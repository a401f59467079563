# Run as: openroad -exit scripts/check_floorplan.tcl, with DESIGN_TOP, LEVEL_DEF
# and MACRO_LEFS set (make check-LEVEL does so).
set level $::env(DESIGN_TOP)
set platform $::env(PLATFORM_DIR)
# The settings name files under the flow's folder.
set flow_dir [file normalize flow]
source flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
read_def $::env(LEVEL_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILL|DECAP)} [$master getName]]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.2f%%" $utilization]
if {[info exists target_utilization]} {
  if {abs($utilization - 100.0 * $target_utilization) > 1.0} {
    fault [format "utilization %.2f%% is not within a point of %.0f%%" $utilization [expr {100.0 * $target_utilization}]]
  }
}

# CHANNELS OF THE STRIP
if {[info exists channel_height]} {
  set lowest [$die yMax]
  set highest [$die yMin]
  foreach inst $macros {
    set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
    set highest [expr {max($highest, [[$inst getBBox] yMax])}]
  }
  foreach {name width} [list south [um [expr {$lowest - [$die yMin]}]] north [um [expr {[$die yMax] - $highest}]]] {
    puts [format "%s channel %.2f um" $name $width]
    if {$width > 12.0} {
      fault [format "%s channel is %.2f um wide, more than 12 um" $name $width]
    }
  }
}

# KEEP-OUTS
# No cell, tap or end cap within the halo of a macro, and none within the
# further strip in front of its pin edge.
proc pin_edge {inst} {
  if {[$inst getOrient] in {MY R180}} {
    return east
  }
  return west
}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set west [expr {[$box xMin] - $halo}]
  set east [expr {[$box xMax] + $halo}]
  if {[info exists pin_side_keepout]} {
    set extra [expr {round($pin_side_keepout * $dbu)}]
    if {[pin_edge $macro] eq "east"} {
      set east [expr {$east + $extra}]
    } else {
      set west [expr {$west - $extra}]
    }
  }
  set south [expr {[$box yMin] - $halo}]
  set north [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cbox [$inst getBBox]
    if {[$cbox xMin] < $east && [$cbox xMax] > $west && [$cbox yMin] < $north && [$cbox yMax] > $south} {
      fault "[$inst getName] lies in the keep-out of [$macro getName]"
      break
    }
  }
}

# MACRO ORIENTATION
# Every SRAM pin edge faces a logic channel: the strip in front of it lies in
# the core and holds no other macro.
foreach macro $macros {
  if {![string match fakeram* [[$macro getMaster] getName]]} {
    if {[$macro getOrient] ne "R0"} {
      fault "[$macro getName] is turned [$macro getOrient], and the strip wants R0"
    }
    continue
  }
  set box [$macro getBBox]
  set depth [expr {round(($macro_halo + 2.0) * $dbu)}]
  if {[pin_edge $macro] eq "east"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $depth}]
  } else {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [$box xMin]
  }
  if {$x0 < [$die xMin] || $x1 > [$die xMax]} {
    fault "[$macro getName] has its pins against the die edge"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $macro && [$obox xMin] < $x1 && [$obox xMax] > $x0 \
        && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      fault "[$macro getName] has its pins against [$other getName]"
    }
  }
}

# PIN SIDES
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fault "port $name has no pin"
    continue
  }
  set side [pin_side $bterm]
  set wanted ""
  foreach edge {north south west east} {
    foreach pattern [set ${edge}_pins] {
      if {$pattern eq $name || [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    fault "port $name has no side in the settings"
  } elseif {$side ne $wanted} {
    fault "port $name is on the $side edge, and belongs on the $wanted edge"
  }
  # West and east pins stay clear of the macro columns at their edge.
  if {$side in {west east}} {
    set pbox [[lindex [$bterm getBPins] 0] getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      set near [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
      if {$near < round(2 * $macro_halo * $dbu) && [$pbox yMin] < [$box yMax] && [$pbox yMax] > [$box yMin]} {
        fault "port $name on the $side edge lies beside [$macro getName]"
      }
    }
  }
}

# ROUTING LAYERS
set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(M[0-9])"} [read $limits] -> limit_layer
close $limits
set top_allowed [string range $limit_layer 1 end]
set top_set [string range [lindex [split $routing_layers -] 1] 1 end]
if {$top_set > $top_allowed} {
  fault "routing layers $routing_layers reach above $limit_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set net [$bterm getNet]
      set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
      if {!$supply && [string range $layer 1 end] > $top_allowed} {
        fault "port [$bterm getName] has a pin on $layer, above $limit_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [string range [[$shape getTechLayer] getName] 1 end] > $top_allowed} {
        fault "net [$net getName] is routed above $limit_layer"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from its scan input through SI and QN of its flops, past
# any buffers, to its scan output, on one clock.
proc driven_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set on_chain [dict create]
foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out
  set in_term [$block findBTerm $scan_in]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fault "chain $scan_in: no scan input"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set last ""
  while {1} {
    set step ""
    set ports {}
    foreach load [driven_loads $net] {
      if {[string match *dbBTerm* $load]} {
        lappend ports [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set step [$load getInst]
      }
    }
    if {$step eq ""} {
      if {$scan_out ni $ports} {
        fault "chain $scan_in stops after $length flops, short of $scan_out"
      }
      break
    }
    if {[dict exists $on_chain [$step getName]]} {
      fault "chain $scan_in meets [$step getName] a second time"
      break
    }
    dict set on_chain [$step getName] $scan_in
    set root [clock_root [$step findITerm CLK]]
    if {$root ne $clock} {
      fault "chain $scan_in holds [$step getName] on [expr {$root eq "" ? "no clock" : $root}], not $clock"
    }
    incr length
    set last [$step getName]
    set net [[$step findITerm QN] getNet]
  }
  puts [format "chain %-14s %-14s %-9s %5d flops" $scan_in $scan_out $clock $length]
  if {[info exists scan_chain_limit] && $length > $scan_chain_limit} {
    fault "chain $scan_in holds $length flops, more than $scan_chain_limit"
  }
  foreach pattern $scan_never_last {
    if {$last ne "" && [string match $pattern $last]} {
      fault "chain $scan_in ends on the synchronizer stage $last"
    }
  }
}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fault "scan flop [$inst getName] is on no chain"
    break
  }
}

# Scan bits that the top does not stitch go straight to a slice's scan pin.
if {$level eq "kokum_pib"} {
  set own {}
  foreach chain $scan_chains {
    lappend own [lindex $chain 1] [lindex $chain 2]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_in\[} $name] || $name in $own} {
      continue
    }
    set reached 0
    foreach load [driven_loads [$bterm getNet]] {
      if {![string match *dbBTerm* $load] && [[[$load getInst] getMaster] isBlock]} {
        set reached 1
      }
    }
    if {!$reached} {
      fault "port $name reaches no slice"
    }
  }
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $level passes"
