# Placement and layout pictures from the DEF, drawn by OpenROAD's viewer.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_NAMES) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# die with a small border
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set border [expr {0.02 * [$die dx] / $microns}]
set area [list \
  [expr {[$die xMin] / double($microns) - $border}] [expr {[$die yMin] / double($microns) - $border}] \
  [expr {[$die xMax] / double($microns) + $border}] [expr {[$die yMax] / double($microns) + $border}]]

# without the supply grid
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
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG).routed.png

# macros, keep-out and rows alone
foreach control {"Nets/Signal" "Nets/Clock"} {
  lappend options -display_option [list $control false]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG).bare.png

# drawn area and core, for the blend
set file [open $::env(PICTURE_PNG).area w]
puts $file "$area [expr {[$core xMin] / double($microns)}] [expr {[$core yMin] / double($microns)}] [expr {[$core xMax] / double($microns)}] [expr {[$core yMax] / double($microns)}]"
close $file

# marked instances, grouped by the first capture
if {[info exists ::env(PICTURE_MARK)]} {
  set file [open $::env(PICTURE_PNG).marks w]
  set marked 0
  foreach inst [$block getInsts] {
    if {![regexp -- $::env(PICTURE_MARK) [$inst getName] match group]} {
      continue
    }
    if {$group eq ""} {
      set group $match
    }
    set box [$inst getBBox]
    puts $file "$group [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]"
    incr marked
  }
  close $file
  if {$marked == 0} {
    error "picture: no instance matches $::env(PICTURE_MARK)"
  }
  puts "picture: $marked instances marked"
}
