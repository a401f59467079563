# Run in OpenROAD's GUI on the offscreen platform, which highlighting needs;
# the DEF carries the placed design.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]

# Cells and macros, without wires or the power grid.
set options {}
foreach {control value} {
  "Layers/*" false
  "Nets/*" false
  "Misc/Instances/Pins" false
  "Misc/Instances/Names" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}

# UNITS
# Each unit gets a colour of its own. Registers keep the name of their unit,
# while gates and repair buffers have none, so they take the unit of the first
# register that they drive.
proc unit_of {name} {
  foreach unit $::units {
    if {[string match $unit* $name]} {
      return $unit
    }
  }
  return ""
}
proc unit_downstream {inst} {
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] && [dict size $seen] < 500} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        set name [$next getName]
        if {![$load isInputSignal] || [dict exists $seen $name] || [[$next getMaster] isBlock]} {
          continue
        }
        if {[[$next getMaster] isSequential]} {
          return [unit_of $name]
        }
        dict set seen $name 1
        lappend queue $next
      }
    }
  }
  return ""
}
if {[info exists ::env(PICTURE_UNITS)]} {
  set units $::env(PICTURE_UNITS)
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit eq "" && ![$master isSequential]} {
      set unit [unit_downstream $inst]
    }
    if {$unit ne ""} {
      gui::highlight_inst [$inst getName] [lsearch $units $unit]
      dict incr counts $unit
    }
  }
  foreach unit $units {
    puts [format "picture: colour %d for %-22s %6d cells" [lsearch $units $unit] $unit \
      [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]]
  }
}

# Named cells, such as the spares that a metal-only ECO took, in the first
# colour.
if {[info exists ::env(PICTURE_INSTS)]} {
  foreach name $::env(PICTURE_INSTS) {
    if {[$block findInst $name] eq "NULL"} {
      error "picture: no instance $name"
    }
    gui::highlight_inst $name 0
  }
}

# AREA
# A stretch of one channel of the strip, from x0 to x1 in microns, between
# the die edge and the slices, with a little of the slices beside it.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]]
if {[info exists ::env(PICTURE_CHANNEL)]} {
  lassign $::env(PICTURE_CHANNEL) channel x0 x1
  set slice_bottom [$die yMax]
  set slice_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}]
      set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
  }
  if {$channel eq "north"} {
    set y0 [expr {double($slice_top) / $dbu - 2.0}]
    set y1 [expr {double([$die yMax]) / $dbu}]
  } else {
    set y0 [expr {double([$die yMin]) / $dbu}]
    set y1 [expr {double($slice_bottom) / $dbu + 2.0}]
  }
  set area [list -area [list $x0 $y0 $x1 $y1]]
}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
save_image -width $::env(PICTURE_WIDTH) {*}$area {*}$options $::env(PICTURE)
exit
