# Placement picture from the DEF, drawn by OpenROAD's viewer.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the keep-out and pins, without the supply grid
set options {}
foreach {control visible} {
  "Nets/Power" false
  "Nets/Ground" false
  "Layers/M8" false
  "Layers/M9" false
  "Misc/Instances/Names" false
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
