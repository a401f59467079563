# Chains are stitched by location after the first global placement. Each chain
# holds the flops of one clock; several chains of one clock split its flops
# into bands from south to north, and each band is walked west to east in
# columns, up one column and down the next.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {6.0 * $dbu}]

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY CLOCK
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  dict lappend flops_of $root $inst
}

set chains_of [dict create]
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 0] $chain
}
dict for {clock flops} $flops_of {
  if {![dict exists $chains_of $clock]} {
    error "scan: [llength $flops] flops on $clock, and no chain for that clock"
  }
}

set chain_report [open $report_dir/scan_chains.txt w]
dict for {clock chains} $chains_of {
  if {![dict exists $flops_of $clock]} {
    error "scan: no flops on $clock for its chains"
  }

  # BANDS FROM SOUTH TO NORTH
  set by_height {}
  foreach inst [dict get $flops_of $clock] {
    lassign [$inst getLocation] x y
    lappend by_height [list $inst $x $y]
  }
  set by_height [lsort -integer -index 2 $by_height]
  set total [llength $by_height]
  set count [llength $chains]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] clock_name scan_in scan_out
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]

    # COLUMNS, ALTERNATELY UP AND DOWN
    set keyed {}
    foreach entry [lrange $by_height $first $last] {
      lassign $entry inst x y
      set column [expr {int($x / $column_width)}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $key]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }

    # A synchronizer's first stage never drives the scan output.
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
      set name [[lindex $order $tail] getName]
      set avoid 0
      foreach pattern $scan_never_last {
        if {[string match $pattern $name]} {
          set avoid 1
        }
      }
      if {!$avoid} {
        break
      }
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # STITCH
    set in_term [$block findBTerm $scan_in]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $scan_in]
      $in_term connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # The RTL ties the scan output low; the tie goes and the chain end drives it.
    set out_term [$block findBTerm $scan_out]
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_term connect $net

    puts $chain_report [list $clock $scan_in $scan_out [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts [format "scan: chain %s to %s on %s, %d flops" $scan_in $scan_out $clock [llength $order]]
  }
}
close $chain_report
