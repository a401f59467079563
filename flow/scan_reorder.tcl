# The chains were stitched by location before the clock tree existed, so
# neighbours in a chain often hang on distant branches of the tree, and with
# the constraints' derates nearly every such shift path misses hold. Once the
# tree is built, each clock's flops are walked branch by branch from the root,
# nearest branch first, and the walk is cut into that clock's chains. Chain
# neighbours then share most of their clock path. Functional logic never sees
# the change, because SI is only selected with scan_en high.

set block [ord::get_db_block]

proc location_of {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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

# Flops in chain order, from the scan input through SI and QN, across any
# buffers that repair put on the way, and the buffers passed.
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
        } elseif {[regexp {^(BUF|HB)} $master]} {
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
      dict set members [$inst getName] 1
    }
    lappend dead_buffers {*}$buffers
  }

  # WALK OF THE TREE
  set order {}
  set clock_term [$block findBTerm $clock]
  set box [$clock_term getBBox]
  walk_clock_net [$clock_term getNet] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

  # NEW CHAINS
  set total [llength $walked]
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] clock_name scan_in scan_out
    set segment [lrange $walked [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]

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
