set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Sites already taken, row by row: taps and end caps, then each fixed cell.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {row_y x width} {
  global taken
  if {[dict exists $taken $row_y]} {
    foreach span [dict get $taken $row_y] {
      lassign $span from to
      if {$x < $to && $x + $width > $from} {
        return 1
      }
    }
  }
  return 0
}

# A fixed cell takes the free site nearest to x (in database units) in its row.
proc fix_cell {inst row x} {
  global taken site_width
  lassign $row row_y orient row_from row_to
  set width [[$inst getMaster] getWidth]
  set start [expr {round(double($x - $row_from) / $site_width)}]
  set last [expr {($row_to - $row_from - $width) / $site_width}]
  for {set step 0} {$step <= $last} {incr step} {
    foreach site [list [expr {$start + $step}] [expr {$start - $step}]] {
      if {$site < 0 || $site > $last} {
        continue
      }
      set x [expr {$row_from + $site * $site_width}]
      if {![overlaps $row_y $x $width]} {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $x [expr {$x + $width}]]
        return
      }
    }
  }
  error "floorplan: no free site for [$inst getName] in the row at $row_y"
}

# Rows that start inside an x range and lie inside a y range, from the top down.
proc rows_within {x_from x_to y_from y_to} {
  global block dbu
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    if {$x >= round($x_from * $dbu) && $x < round($x_to * $dbu)
        && $y >= round($y_from * $dbu) && $y + [$site getHeight] <= round($y_to * $dbu)} {
      lappend rows [list $y [$row getOrient] $x [expr {$x + [$row getSiteCount] * [$site getWidth]}]]
    }
  }
  return [lsort -integer -decreasing -index 0 $rows]
}

proc gap_rows {slice} {
  global gap_from wide_gap channel_height core_height
  return [rows_within [dict get $gap_from $slice] [expr {[dict get $gap_from $slice] + $wide_gap}] \
    $channel_height [expr {$core_height - $channel_height}]]
}

# Registers whose names match a pattern, in the order of their last index.
proc find_registers {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^$pattern" $name]} {
      set bit 0
      regexp {\[(\d+)\][^\[]*$} $name -> bit
      lappend found [list $bit $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# The west edge of each wide gap, by the slice west of it.
set gap_from [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice [lsearch -exact $slices [$inst getName]]
    if {[lsearch -exact $wide_gaps $slice] >= 0} {
      dict set gap_from $slice [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
  }
}

# SEED COPY
# The core copy of the hash seed is fixed in the seed gap, one group of 16
# key bits after the other from north to south. Seed bits S[i][j] of one
# column j of a group share a band of rows, so that the column's XOR trees of
# both keys stay in the band and only the group's key wires run down the gap.
set rows [gap_rows $seed_gap]
set band_rows [expr {[llength $rows] / (4 * 19)}]
set per_row [expr {(16 + $band_rows - 1) / $band_rows}]
foreach inst [find_registers {u_top_ring\.g_core_word\[\d+\]\.word}] {
  regexp {g_core_word\[(\d+)\]\.word\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> word bit
  set seed_bit [expr {32 * $word + $bit}]
  set key_bit  [expr {$seed_bit / 19}]
  set band     [expr {($key_bit / 16) * 19 + $seed_bit % 19}]
  set place    [expr {$key_bit % 16}]
  set row [lindex $rows [expr {$band * $band_rows + $place % $band_rows}]]
  lassign $row row_y orient row_from row_to
  set slot [expr {($row_to - $row_from) / double($per_row)}]
  fix_cell $inst $row [expr {round($row_from + ($place / $band_rows) * $slot + $site_width)}]
}

# RING WORDS
# The ring node's own copy of the seed is fixed in the ring gap, one word
# after the other from north to south, so that its write data and read
# multiplexer run down the gap.
set words [llength [find_registers {u_top_ring\.g_ring_word\[\d+\]\.u_gate}]]
set rows [gap_rows $ring_gap]
set word_rows [expr {[llength $rows] / $words}]
set per_row [expr {(32 + $word_rows - 1) / $word_rows}]
foreach inst [find_registers {u_top_ring\.g_ring_word\[\d+\]\.word}] {
  regexp {g_ring_word\[(\d+)\]\.word\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> word bit
  set row [lindex $rows [expr {$word * $word_rows + $bit % $word_rows}]]
  lassign $row row_y orient row_from row_to
  set slot [expr {($row_to - $row_from) / double($per_row)}]
  fix_cell $inst $row [expr {round($row_from + ($bit / $word_rows) * $slot + $site_width)}]
}

# TRANSFER REGISTERS
# The staging word of the seed transfer is fixed at the south end of the
# ring gap and the core's capture of it at the south end of the seed gap,
# so that the word crosses between the gaps in the south channel. The north
# channel has no tracks to spare there.
proc fix_at_foot {insts rows} {
  global site_width
  set height [expr {min(12, [llength $rows])}]
  set rows [lrange [lreverse $rows] 0 [expr {$height - 1}]]
  set k 0
  foreach inst $insts {
    set row [lindex $rows [expr {$k % $height}]]
    fix_cell $inst $row [expr {[lindex $row 2] + ($k / $height) * 28 * $site_width}]
    incr k
  }
}
fix_at_foot [find_registers {u_top_ring\.u_cfg_push\.staged_}] [gap_rows $ring_gap]
fix_at_foot [concat [find_registers {u_top_ring\.u_cfg_push\.core_value}] \
  [find_registers {u_top_ring\.u_cfg_push\.core_index}]] [gap_rows $seed_gap]

# DISPATCH REGISTERS
# The port registers and the pipeline registers behind them are fixed in the
# north channel over the dispatch span, each under its record pin, the port
# registers in the top rows. Every record bit then leaves for both trunks from
# one place, and the key bits drop straight into the seed gap.
set rows [rows_within 0 $core_width [expr {$core_height - $channel_height}] $core_height]
set first 0
foreach stage {port hashed} {
  set order {}
  foreach field_bit [record_bits] {
    lassign $field_bit field bit
    lappend order [lindex [find_registers "u_dispatch\\.${stage}_${field}\\\[${bit}\\\]"] 0]
  }
  set pitch [expr {$dispatch_width / double([llength $order])}]
  set k 0
  foreach inst $order {
    set x [expr {round(($dispatch_from + ($k + 0.5) * $pitch) * $dbu)}]
    fix_cell $inst [lindex $rows [expr {$first + $k % $stage_rows}]] $x
    incr k
  }

  # The valid, open, close and pair-compare bits take the row below.
  set others [find_registers "u_dispatch\\.${stage}_(valid|open|close|equal)"]
  set pitch [expr {$dispatch_width / double([llength $others])}]
  set k 0
  foreach inst $others {
    fix_cell $inst [lindex $rows [expr {$first + $stage_rows}]] [expr {round(($dispatch_from + $k * $pitch) * $dbu)}]
    incr k
  }
  incr first [expr {$stage_rows + 1}]
}

puts "floorplan: seed copy, ring words, transfer and dispatch registers fixed"
