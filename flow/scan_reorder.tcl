# The chains were stitched by location before the clock tree existed, so
# neighbours in a chain often hang on distant branches of the tree, and with
# the constraints' derates nearly every such shift path misses hold. Once the
# tree is built, each clock's flops are walked branch by branch from the root,
# nearest branch first, and the walk is cut into that clock's chains. Chain
# neighbours then share most of their clock path. Functional logic never sees
# the change, because SI is only selected with scan_en high.
#
# Where the settings give scan_sweep_window, a clock's chains must instead
# run across the whole block from scan_in to scan_out pins on opposite
# edges, and a cut of the tree walk would leave chain ends hundreds of
# microns from their pins. The flops are then grouped by leaf clock net and
# the groups are swept west to east. Each group goes whole to one of the
# lighter chains, preferably the one whose last group shares most of its
# clock path.

set block [ord::get_db_block]

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads of a clock net in the order of a nearest-first walk from position,
# each branch followed to its end before the next is taken.
proc walk_clock_net {net position} {
  upvar order order
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  while {[llength $loads]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $loads]} {incr index} {
      set here [distance $position [location_of [lindex $loads $index]]]
      if {$best_distance eq "" || $here < $best_distance} {
        set best $index
        set best_distance $here
      }
    }
    set inst [lindex $loads $best]
    set loads [lreplace $loads $best $best]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend order $inst
      set position [location_of $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set position [walk_clock_net [$out getNet] $position]
        }
      }
    }
  }
  return $position
}

# Names of the clock nets from a leaf net up to the root, through buffers,
# inverters and clock gates.
proc clock_path {net} {
  global clock_paths
  set leaf [$net getName]
  if {[info exists clock_paths($leaf)]} {
    return $clock_paths($leaf)
  }
  set path [list $leaf]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
    lappend path [$net getName]
  }
  set clock_paths($leaf) $path
}

# Clock nets on the two paths below the point where they part.
proc unshared_levels {first second} {
  set other [clock_path $second]
  set level 0
  foreach name [clock_path $first] {
    set index [lsearch -exact $other $name]
    if {$index >= 0} {
      return [expr {$level + $index}]
    }
    incr level
  }
  return [expr {$level + [llength $other]}]
}

# Flops in chain order, from the scan input through SI and QN, across any
# buffers or inverters that repair put on the way, and the cells passed.
proc trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set order {}
  set buffers {}
  while {1} {
    set next ""
    set done 0
    set queue [list $net]
    while {[llength $queue]} {
      set here [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach bterm [$here getBTerms] {
        if {[$bterm getName] eq $scan_out} {
          set done 1
        }
      }
      foreach iterm [$here getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend buffers $inst
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$done} {
      return [list $order $buffers]
    }
    if {$next eq "" || [llength $order] > 100000} {
      error "scan reorder: the chain from $scan_in breaks after [llength $order] flops"
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
}

set chains_of [dict create]
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 0] $chain
}

set reorder_report {}
dict for {clock chains} $chains_of {
  # FLOPS OF THE CLOCK'S CHAINS
  set members [dict create]
  set dead_buffers {}
  foreach chain $chains {
    lassign $chain clock_name scan_in scan_out
    lassign [trace_chain $scan_in $scan_out] order buffers
    foreach inst $order {
      dict set members [$inst getName] $inst
    }
    lappend dead_buffers {*}$buffers
  }
  set count [llength $chains]
  set segments {}

  if {[info exists scan_sweep_window]} {
    # LEAF GROUPS
    set groups [dict create]
    dict for {name inst} $members {
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set remaining {}
    dict for {leaf insts} $groups {
      set x 0.0
      set y 0.0
      foreach inst $insts {
        lassign [location_of $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
      lappend remaining [list $leaf $insts [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    }

    # SWEEP FROM WEST TO EAST
    # The nearest group is taken next among those within the window of the
    # westernmost one left.
    set window [expr {$scan_sweep_window * [$block getDbUnitsPerMicron]}]
    set position [pin_location [lindex $chains 0 1]]
    set swept {}
    while {[llength $remaining]} {
      set west [tcl::mathfunc::min {*}[lmap group $remaining {lindex $group 2}]]
      set best ""
      set index 0
      foreach group $remaining {
        if {[lindex $group 2] <= $west + $window} {
          set here [distance $position [lrange $group 2 3]]
          if {$best eq "" || $here < $best_distance} {
            set best $index
            set best_distance $here
          }
        }
        incr index
      }
      set group [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend swept $group
      set position [lrange $group 2 3]
    }

    # GROUPS DEALT TO THE CHAINS
    # A chain may take the next group while it holds no more than
    # scan_sweep_slack flops over the lightest chain.
    set last_leaf {}
    set chain_end {}
    for {set index 0} {$index < $count} {incr index} {
      lappend last_leaf ""
      lappend chain_end [pin_location [lindex $chains $index 1]]
      lappend segments {}
    }
    set loads [lrepeat $count 0]
    foreach group $swept {
      lassign $group leaf insts
      set lightest [tcl::mathfunc::min {*}$loads]
      set best ""
      for {set index 0} {$index < $count} {incr index} {
        set load [lindex $loads $index]
        if {$load > $lightest + $scan_sweep_slack} {
          continue
        }
        if {[info exists scan_chain_limit] && $load + [llength $insts] > $scan_chain_limit} {
          continue
        }
        set previous [lindex $last_leaf $index]
        set levels [expr {$previous eq "" ? 0 : [unshared_levels $previous $leaf]}]
        set here [distance [lindex $chain_end $index] [lrange $group 2 3]]
        if {$best eq "" || $levels < $best_levels || ($levels == $best_levels && $here < $best_distance)} {
          set best $index
          set best_levels $levels
          set best_distance $here
        }
      }
      if {$best eq ""} {
        error "scan reorder: no chain of $clock can take the [llength $insts] flops on [$leaf getName]"
      }

      # Inside a group the flops follow nearest first from the chain's end.
      set position [lindex $chain_end $best]
      set segment [lindex $segments $best]
      while {[llength $insts]} {
        set nearest 0
        set nearest_distance ""
        for {set index 0} {$index < [llength $insts]} {incr index} {
          set here [distance $position [location_of [lindex $insts $index]]]
          if {$nearest_distance eq "" || $here < $nearest_distance} {
            set nearest $index
            set nearest_distance $here
          }
        }
        set inst [lindex $insts $nearest]
        set insts [lreplace $insts $nearest $nearest]
        lappend segment $inst
        set position [location_of $inst]
      }
      lset segments $best $segment
      lset chain_end $best $position
      lset last_leaf $best $leaf
      lset loads $best [llength $segment]
    }
  } else {
    # WALK OF THE TREE
    set order {}
    walk_clock_net [[$block findBTerm $clock] getNet] [pin_location $clock]
    set walked {}
    foreach inst $order {
      if {[dict exists $members [$inst getName]]} {
        lappend walked $inst
        dict unset members [$inst getName]
      }
    }
    if {[dict size $members]} {
      error "scan reorder: [dict size $members] flops of $clock not reached through its tree"
    }
    set total [llength $walked]
    for {set index 0} {$index < $count} {incr index} {
      lappend segments [lrange $walked [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    }
  }

  # NEW CHAINS
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] clock_name scan_in scan_out
    set segment [lindex $segments $index]

    # A synchronizer's first stage never drives the scan output.
    for {set tail [expr {[llength $segment] - 1}]} {$tail > 0} {incr tail -1} {
      set avoid 0
      foreach pattern $scan_never_last {
        if {[string match $pattern [[lindex $segment $tail] getName]]} {
          set avoid 1
        }
      }
      if {!$avoid} {
        break
      }
    }
    set segment [concat [lreplace $segment $tail $tail] [list [lindex $segment $tail]]]

    set net [[$block findBTerm $scan_in] getNet]
    foreach inst $segment {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }
    set out_term [$block findBTerm $scan_out]
    $out_term disconnect
    $out_term connect $net
    lappend reorder_report [list $clock $scan_in $scan_out [llength $segment] \
      [[lindex $segment 0] getName] [[lindex $segment end] getName]]

    # Hop lengths for the log
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set position [location_of [lindex $segment 0]]
    set longest 0
    foreach inst [lrange $segment 1 end] {
      set longest [expr {max($longest, [distance $position [location_of $inst]])}]
      set position [location_of $inst]
    }
    puts [format "scan reorder: %s to %s on %s, %d flops, pin hops %.1f and %.1f um, longest inner hop %.1f um" \
      $scan_in $scan_out $clock [llength $segment] \
      [expr {[distance [pin_location $scan_in] [location_of [lindex $segment 0]]] / $microns}] \
      [expr {[distance $position [pin_location $scan_out]] / $microns}] [expr {$longest / $microns}]]
  }

  # Buffers that repair put on the old shift paths may now drive nothing.
  set dead_buffers [lsort -unique $dead_buffers]
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach inst $dead_buffers {
      set out_net [[$inst findITerm Y] getNet]
      set loads 0
      if {$out_net ne "NULL"} {
        incr loads [llength [$out_net getBTerms]]
        foreach far [$out_net getITerms] {
          if {[$far isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL"} {
          odb::dbNet_destroy $out_net
        }
        set removed 1
      } else {
        lappend kept $inst
      }
    }
    set dead_buffers $kept
  }
}

set out [open $report_dir/cts_scan_chains.txt w]
puts $out [join $reorder_report "\n"]
close $out
