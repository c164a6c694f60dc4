# Picture of a metal-only change: the touched nets over the cells around them, for openroad
# with QT_QPA_PLATFORM=offscreen

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Touched nets, highlighted, and the box around their pins
set block [ord::get_db_block]
set source [open $::env(IMAGE_NETS)]
set names [split [string trim [read $source]] "\n"]
close $source
set box {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_image: net $name not found" }
  gui::highlight_net $name 0
  foreach iterm [$net getITerms] {
    set bounds [[$iterm getInst] getBBox]
    set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {![llength $box]} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
}
set scale [$block getDbUnitsPerMicron]
set margin 2.0
set area [list [expr {[lindex $box 0] / double($scale) - $margin}] [expr {[lindex $box 1] / double($scale) - $margin}] \
  [expr {[lindex $box 2] / double($scale) + $margin}] [expr {[lindex $box 3] / double($scale) + $margin}]]
puts "eco_image: [llength $names] nets, area $area um"

# Other nets, tracks, pins and the power grid hidden
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false} \
  $::env(IMAGE_PNG)
