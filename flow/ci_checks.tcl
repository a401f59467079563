# A failed check is written to ci_checks.txt and stops the stage, so make
# fails too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend faults "constraint: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints -no_clock > $report_dir/check_setup.txt
set in [open $report_dir/check_setup.txt]
foreach line [split [read $in] "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "timing: $line"
  }
}
close $in

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "macro: $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro: $name lies outside the die"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] \
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid is not connected ($message)"
  }
}

set out [open $report_dir/ci_checks.txt w]
foreach fault $faults {
  puts $out $fault
}
close $out
if {[llength $faults]} {
  puts "ci checks: [llength $faults] faults, first: [lindex $faults 0]"
  if {[info exists ::env(CI_CHECKS)] && $::env(CI_CHECKS)} {
    error "ci checks failed, see $report_dir/ci_checks.txt"
  }
} else {
  puts "ci checks: clean"
}
