# Run in OpenROAD itself, which draws offscreen; the DEF carries the placed
# design.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_LEFS) {
  read_lef $macro
}
read_def $::env(LEVEL_DEF)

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
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
