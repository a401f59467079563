read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(KIT_DEF)

extract_parasitics -ext_model_file $::env(KIT_RULES)

# TOTALS OVER SIGNAL NETS
set nets 0
set ground 0.0
set coupling 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set ground [expr {$ground + [$net getTotalCapacitance]}]
  set coupling [expr {$coupling + [$net getTotalCouplingCap]}]
}
if {$nets == 0 || $ground <= 0.0} {
  puts "KITEXTRACT ERROR no extracted signal net in $::env(KIT_DEF)"
  exit 1
}
puts [format "KITEXTRACT %s nets %d ground %.6e coupling %.6e total %.6e" \
  $::env(KIT_RULES) $nets $ground $coupling [expr {$ground + $coupling}]]
