# Layout picture of a level

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells, macros, partition abstracts and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_32x46.lef
foreach lef [split $::env(EXTRA_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF_FILE)

# Hide the supply grid, which would cover everything, and the wires of a
# placed layout, which are only estimates
set hidden {Nets/Power Nets/Ground}
if {![info exists ::env(SHOW_WIRES)] || !$::env(SHOW_WIRES)} {
  lappend hidden Nets/Signal Nets/Clock
}
set command [list save_image]
foreach option $hidden {
  lappend command -display_option [list $option false]
}

# Save the whole die at the given width
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]
lappend command -width $width $::env(IMAGE)
{*}$command
puts "picture: $::env(IMAGE) from $::env(DEF_FILE)"
