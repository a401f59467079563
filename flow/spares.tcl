set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
set spare_masters {}
foreach name [concat $spare_cells [list $spare_tie]] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      error "spares: $name is barred by $pattern"
    }
  }
  lappend spare_masters $master
}
set tie_master [lindex $spare_masters end]
set spare_masters [lrange $spare_masters 0 end-1]

# COUNT
# Cells as report_cell_mix counts them, without taps, fill and macros.
set logic_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $name]
      && ![string match FILL* $name] && ![string match DECAP* $name]} {
    incr logic_cells
  }
}
set spare_count [expr {max(1, round($spare_share * $logic_cells))}]

# FREE ROW SPANS
# Rows already stop at the macro halos. Macros and blockages are cut out
# again in case a level's rows run under them.
set blockers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend blockers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spans {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blocker $blockers {
    lassign $blocker x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece from to
      if {$x1 <= $from || $x0 >= $to} {
        lappend kept $piece
        continue
      }
      if {$x0 > $from} {
        lappend kept [list $from $x0]
      }
      if {$x1 < $to} {
        lappend kept [list $x1 $to]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece from to
    lappend spans [list [$box yMin] [$box dy] $from $to [$row getOrient] [lindex [$row getOrigin] 0] \
      [[$row getSite] getWidth]]
    set row_area [expr {$row_area + double($to - $from) * [$box dy]}]
  }
}
if {![llength $spans]} {
  error "spares: no free rows"
}

# GRID
# One cluster of about spare_cluster spares and a tie in each grid square,
# at the middle of the square's free rows. A square with less than a
# quarter of its area in rows is left to its neighbours, so that a channel
# edge cut by the grid gets no second line of clusters.
set cluster_target [expr {max(1, round(double($spare_count) / $spare_cluster))}]
set pitch [expr {int(sqrt($row_area / $cluster_target))}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]

proc square_of {x y} {
  global core pitch
  list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]
}

array set square_spans {}
array set square_rows {}
array set square_used {}
foreach span $spans {
  lassign $span y height from to
  set line [lindex [square_of $from $y] 1]
  set first [lindex [square_of $from $y] 0]
  set last [lindex [square_of [expr {$to - 1}] $y] 0]
  for {set column $first} {$column <= $last} {incr column} {
    set left [expr {max($from, [$core xMin] + $column * $pitch)}]
    set right [expr {min($to, [$core xMin] + ($column + 1) * $pitch)}]
    lappend square_spans($column,$line) [lreplace $span 2 3 $left $right]
    if {![info exists square_rows($column,$line)]} {
      set square_rows($column,$line) 0.0
    }
    set square_rows($column,$line) [expr {$square_rows($column,$line) + double($right - $left) * $height}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set key [join [square_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ,]
  if {![info exists square_used($key)]} {
    set square_used($key) 0.0
  }
  set square_used($key) [expr {$square_used($key) + double([$box dx]) * [$box dy]}]
}

# REGIONS
# A place is named by the macros beside it, or as a channel above or below
# every macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_of {x y} {
  global macro_boxes
  set west ""
  set east ""
  set below 0
  set above 0
  foreach entry $macro_boxes {
    lassign $entry name x0 y0 x1 y1
    if {$y < $y0} {
      incr below
    } elseif {$y >= $y1} {
      incr above
    } elseif {$x1 <= $x && ($west eq "" || $x1 > [lindex $west 1])} {
      set west [list $name $x1]
    } elseif {$x0 >= $x && ($east eq "" || $x0 < [lindex $east 1])} {
      set east [list $name $x0]
    }
  }
  if {$west ne "" && $east ne ""} {
    return "between [lindex $west 0] and [lindex $east 0]"
  } elseif {$west ne ""} {
    return "east of [lindex $west 0]"
  } elseif {$east ne ""} {
    return "west of [lindex $east 0]"
  } elseif {[llength $macro_boxes] && $above == [llength $macro_boxes]} {
    return "north channel"
  } elseif {[llength $macro_boxes] && $below == [llength $macro_boxes]} {
    return "south channel"
  }
  return "core"
}

# CLUSTER PLACES
# A square whose rows have no span long enough for a cluster, or whose
# global placement leaves less free area than a cluster needs, is passed
# over and its share goes to the others.
set tie_width [$tie_master getWidth]
set mean_width 0
foreach master $spare_masters {
  incr mean_width [$master getWidth]
}
set mean_width [expr {$mean_width / [llength $spare_masters]}]
set cluster_width [expr {$tie_width + ($spare_cluster + 1) * $mean_width}]
set cluster_area [expr {double($cluster_width) * [lindex $spans 0 1]}]

set places {}
set no_rows 0
set edges 0
set no_room {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$line
    if {![info exists square_spans($key)]} {
      incr no_rows
      continue
    }
    if {$square_rows($key) < 0.25 * $pitch * $pitch} {
      incr edges
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach span $square_spans($key) {
      lassign $span y height from to
      set area [expr {double($to - $from) * $height}]
      set sum_x [expr {$sum_x + $area * ($from + $to) / 2.0}]
      set sum_y [expr {$sum_y + $area * ($y + $height / 2.0)}]
    }
    set centre_x [expr {$sum_x / $square_rows($key)}]
    set centre_y [expr {$sum_y / $square_rows($key)}]
    set best ""
    foreach span $square_spans($key) {
      lassign $span y height from to
      if {$to - $from < $cluster_width} {
        continue
      }
      set x [expr {min(max($centre_x - $cluster_width / 2.0, $from), $to - $cluster_width)}]
      set distance [expr {abs($x + $cluster_width / 2.0 - $centre_x) + abs($y + $height / 2.0 - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $span]
      }
    }
    if {$best eq ""} {
      lappend no_room [list $centre_x $centre_y "no row long enough"]
      continue
    }
    if {[info exists square_used($key)] && $square_rows($key) - $square_used($key) < $cluster_area} {
      lappend no_room [list $centre_x $centre_y "rows full"]
      continue
    }
    lappend places [lrange $best 1 2]
  }
}
if {![llength $places]} {
  error "spares: no grid square has room for a cluster"
}

# SPARES AND TIES
# Every input of a cluster's spares hangs on the cluster's tie, and the
# outputs stay open. The masters follow spare_cells in turn across clusters.
set clusters [llength $places]
set spares_of [dict create]
set spare_area 0
set spare_index 0
set cluster_index 0
set placed_clusters {}
for {set place_index 0} {$place_index < $clusters} {incr place_index} {
  set size [expr {($place_index + 1) * $spare_count / $clusters - $place_index * $spare_count / $clusters}]
  if {$size == 0} {
    continue
  }
  set place [lindex $places $place_index]
  lassign $place x span
  lassign $span y height from to orient origin site_width
  set x [expr {$origin + int(round(($x - $origin) / double($site_width))) * $site_width}]

  set tie [odb::dbInst_create $block $tie_master spare_${cluster_index}_tie]
  set net [odb::dbNet_create $block spare_${cluster_index}_low]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      [$tie findITerm [$mterm getName]] connect $net
    }
  }
  set members [list $tie]
  for {set k 0} {$k < $size} {incr k} {
    set master [lindex $spare_masters [expr {$spare_index % [llength $spare_masters]}]]
    set inst [odb::dbInst_create $block $master spare_${cluster_index}_$k]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    lappend members $inst
    dict incr spares_of [$master getName]
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    incr spare_index
  }
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation [expr {min($x, $to - [[$inst getMaster] getWidth])}] $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  lappend placed_clusters [list $cluster_index [expr {double([lindex $place 0]) / $dbu}] \
    [expr {double($y) / $dbu}] $size [region_of [lindex $place 0] $y]]
  incr cluster_index
}
global_connect

# Repair, the clock tree and the router must leave the spares and their tie
# nets exactly as they are, so that an ECO finds them.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# REACH
# The farthest point of any free row from the nearest cluster.
set step [expr {max(2 * $dbu, $pitch / 4)}]
set reach 0.0
set reach_at {0 0}
foreach span $spans {
  lassign $span y height from to
  if {($y / $height) % max(1, $step / $height) != 0} {
    continue
  }
  for {set x $from} {$x < $to} {incr x $step} {
    set nearest ""
    foreach cluster $placed_clusters {
      lassign $cluster index cluster_x cluster_y
      set distance [expr {hypot($x / double($dbu) - $cluster_x, $y / double($dbu) - $cluster_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set reach_at [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

# REPORT
set out [open $report_dir/placed_spares.txt w]
puts $out [format "%-28s %8d" "logic cells" $logic_cells]
puts $out [format "%-28s %8.3f" "spare share" $spare_share]
puts $out [format "%-28s %8d" spares $spare_index]
puts $out [format "%-28s %8d" "ties ([$tie_master getName])" $cluster_index]
puts $out [format "%-28s %8.1f um2" "spare area" [expr {double($spare_area) / $dbu / $dbu}]]
puts $out [format "%-28s %8.1f um2" "tie area" \
  [expr {double($cluster_index) * [$tie_master getWidth] * [$tie_master getHeight] / $dbu / $dbu}]]
puts $out [format "%-28s %8.1f um" "grid pitch" [expr {double($pitch) / $dbu}]]
puts $out [format "%-28s %8d" "grid squares" [expr {$columns * $lines}]]
puts $out [format "%-28s %8d" "  with a cluster" $cluster_index]
puts $out [format "%-28s %8d" "  no rows (macro, blockage)" $no_rows]
puts $out [format "%-28s %8d" "  under a quarter in rows" $edges]
puts $out [format "%-28s %8d" "  no room" [llength $no_room]]
puts $out [format "%-28s %8.1f um at (%.1f, %.1f)" "farthest row from a spare" $reach {*}$reach_at]
puts $out ""
puts $out "Spares by master"
foreach master $spare_masters {
  set name [$master getName]
  puts $out [format "  %-26s %8d" $name [expr {[dict exists $spares_of $name] ? [dict get $spares_of $name] : 0}]]
}
puts $out ""
puts $out "Clusters by region"
set clusters_in [dict create]
set spares_in [dict create]
foreach cluster $placed_clusters {
  lassign $cluster index x y size region
  dict incr clusters_in $region
  dict incr spares_in $region $size
}
foreach region [lsort -dictionary [dict keys $clusters_in]] {
  puts $out [format "  %-52s %4d clusters %5d spares" $region [dict get $clusters_in $region] [dict get $spares_in $region]]
}
puts $out ""
puts $out "Grid squares without room"
foreach point $no_room {
  lassign $point x y reason
  puts $out [format "  (%7.1f, %6.1f) %-52s %s" [expr {$x / $dbu}] [expr {$y / $dbu}] [region_of $x $y] $reason]
}
puts $out ""
puts $out "Clusters"
foreach cluster $placed_clusters {
  lassign $cluster index x y size region
  puts $out [format "  spare_%-4d (%7.1f, %6.1f) %2d spares  %s" $index $x $y $size $region]
}
close $out
puts "spares: $spare_index spares and $cluster_index ties in $cluster_index clusters, see $report_dir/placed_spares.txt"
