# Macro placement helpers

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 0.27
set site_width 0.054
# The SRAMs' pins lie on M4 at 0.060 um + k * 0.048 um from their origin,
# and the M4 tracks at 0.012 um + k * 0.048 um from the die's. An origin on
# a multiple of 2.16 um puts every pin on a track and the macro on a row.
set macro_y_grid 2.16

# Macro instances of one master, in name order (pipeline, then bank)
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

proc place_locked {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts "macros: [$inst getName] at $x $y $orientation"
}

