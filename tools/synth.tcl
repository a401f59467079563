# Run as: gatesyn tools/synth.tcl, with the variables of tools/tools.mk in the environment.

set top      $env(DESIGN_TOP)
set out_dir  $env(SYNTH_OUT)
set lib_dir  $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# The first threshold named gives the flops and the clock cells, so the
# sequential cells of the other two are barred further down.
set first_vt [lindex $env(SYNTH_VTS) 0]
foreach vt $env(SYNTH_VTS) {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $env(SYNTH_BLOCK_LIBS) {
  read_liberty $lib
}

# BARRED CELLS
set_dont_use $env(SYNTH_DONT_USE)
foreach vt $env(SYNTH_VTS) {
  if {$vt eq $first_vt} {
    continue
  }
  set tag [string map {VT ""} $vt]
  set_dont_use -quiet [list DFF*_ASAP7_75t_$tag DHL*_ASAP7_75t_$tag DLL*_ASAP7_75t_$tag]
}
set_tie_cells -per_port \
  -low  [list TIELOx1_ASAP7_75t_[string map {VT ""} $first_vt] L] \
  -high [list TIEHIx1_ASAP7_75t_[string map {VT ""} $first_vt] H]

# WIRES
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
flow_source $env(PLATFORM_DIR)/setRC.tcl

# DESIGN RULES
# Registers are kept by name and polarity so that equivalence and the
# sign-off register check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $env(SYNTH_RESETS)
set_thread_count $env(SYNTH_THREADS)

# SOURCES
set blackboxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out_dir/stages -removed $out_dir/removed.tsv

# RESULTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks > $out_dir/worst_path.txt
write_netlist $out_dir/$top.v
