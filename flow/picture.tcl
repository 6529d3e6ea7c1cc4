# Layout picture of a level

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells, macros and the layout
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

# Save about 800 pixels across the die
set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
save_image -resolution [expr {$width / 800.0}] $::env(IMAGE)
