# PARASITICS AS SIGN-OFF EXTRACTS THEM
# The layout tool's own extraction reads some clock nets of the top up to
# half as heavy as the open extractor that sign-off runs, which moved a
# capture clock 15 ps and hid a hold miss (run record "Hold on sign-off's
# extraction"). This step extracts a routed DEF with the open extractor,
# the platform's rules and the via resistances of the platform's RC
# settings, so that the hold repair after it reads the wires as sign-off
# will. It runs in OpenROAD itself and reads only LEF and DEF.
set platform $::env(PLATFORM_DIR)
set def      $::env(RCX_DEF)
set spef     $::env(RCX_SPEF)
foreach file [list $def $platform/rcx_patterns.rules $platform/setRC.tcl] {
  if {![file exists $file] || [file size $file] == 0} {
    error "extract_rcx: $file is missing or empty"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
read_def $def

# The technology LEF gives the cut layers no resistance; the platform's RC
# settings give each via layer one, in kilohms.
set cuts 0
set in [open $platform/setRC.tcl]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "extract_rcx: no layer $layer in the technology"
    }
    $tech_layer setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $in
if {$cuts == 0} {
  error "extract_rcx: no via resistance read from $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "extract_rcx: $cuts via layers, wrote $spef"
