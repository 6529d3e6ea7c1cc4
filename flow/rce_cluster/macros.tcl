# Cluster macro placement

source $::env(FLOW_SCRIPTS)/macro_common.tcl

# Eight banks in one row along the south edge, in back-to-back pairs
# whose pins face the logic channels between the pairs. Banks 0 to 3
# serve pipeline 0 (west), 4 to 7 pipeline 1 (east).
set banks [macros_of fakeram_256x128]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set pairs [expr {[llength $banks] / 2}]
set channel [expr {($core_x1 - $core_x0 - 2 * $pairs * $bank_width) / $pairs}]
set bottom [snap [expr {$core_y0 + 2.16}] $macro_y_grid]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set left [snap [expr {$core_x0 + $channel / 2 + $pair * (2 * $bank_width + $channel)}] $site_width]
  place_locked [lindex $banks [expr {2 * $pair}]] $left $bottom R0
  place_locked [lindex $banks [expr {2 * $pair + 1}]] [format %.3f [expr {$left + $bank_width}]] $bottom MY
}

# Three ray-state files per pipeline in a row above its banks, facing west
set files [macros_of fakeregfile_32x46]
set file_width [ord::dbu_to_microns [[[lindex $files 0] getMaster] getWidth]]
set file_y [snap [expr {$bottom + $bank_height + 6.0}] $macro_y_grid]
set half [expr {($core_x1 - $core_x0) / 2}]
set per_pipe [expr {[llength $files] / 2}]
set index 0
foreach file $files {
  set pipe [expr {$index / $per_pipe}]
  set slot [expr {$index % $per_pipe}]
  set step [expr {$half / $per_pipe}]
  set x [snap [expr {$core_x0 + $pipe * $half + ($slot + 0.5) * $step - $file_width / 2}] $site_width]
  place_locked $file $x $file_y R0
  incr index
}
