# Run as: tclsh flow/rtl_files.tcl LEVEL [BLACKBOX ...]
# Prints the RTL files of designs/LEVEL.json that the level's own logic
# reaches from its top module, in the order of the list. A black box keeps
# its own file for the ports, but nothing below it is followed, so a change
# inside a hardened block never redoes the level above it.
package require json

lassign $argv level
set blackboxes [lrange $argv 1 end]

set in [open designs/$level.json]
set design [json::json2dict [read $in]]
close $in
set files [dict get $design files]
set top [dict get $design top]

# MODULES AND PACKAGES OF EACH FILE
set file_of [dict create]
set text_of [dict create]
set packages {}
foreach file $files {
  set in [open $file]
  set text [read $in]
  close $in
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  dict set text_of $file $text
  foreach {match kind name} [regexp -all -inline -line {^\s*(module|package)\s+(\w+)} $text] {
    dict set file_of $name $file
    if {$kind eq "package"} {
      lappend packages $file
    }
  }
}
if {![dict exists $file_of $top]} {
  error "rtl_files: no file of designs/$level.json holds module $top"
}

# REACHED FROM THE TOP
# A module counts as used where its name stands as a word in a file that is
# used, which can only take in too much.
set used [dict create [dict get $file_of $top] 1]
set queue [list $top]
while {[llength $queue]} {
  set module [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$module in $blackboxes} {
    continue
  }
  set text [dict get $text_of [dict get $file_of $module]]
  dict for {name file} $file_of {
    if {$name ne $module && ![dict exists $used $file] && [regexp "\\m$name\\M" $text]} {
      dict set used $file 1
      lappend queue $name
    }
  }
}

set result {}
foreach file $files {
  if {$file in $packages || [dict exists $used $file]} {
    lappend result $file
  }
}
puts [join $result " "]
