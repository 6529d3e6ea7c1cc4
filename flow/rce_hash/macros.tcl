# Hash macro placement

source $::env(FLOW_SCRIPTS)/macro_common.tcl

# Two columns of four banks along the west and east edges, with their
# pins facing a shared logic column in the middle (west MY, east R0).
# Standing back to back in the middle, the banks put half of the logic
# on each side, and every bank read, probe and insert that crossed the
# columns had only M6 over the banks: global route overflowed there.
# The port wires now cross one bank each, on M5 and M6, at the height of
# their pins. A gap at the die edge leaves the port pins room to drop to
# M5. The bottom is on the M4 track pitch, which puts every bank pin on a
# track because the bank height is a multiple of it. Banks stand four
# tracks apart, because the wire to a bank's lowest pin breaks the M4
# spacing to the bank below when they abut.
set banks [macros_of fakeram_256x128]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set edge_gap 1.512
set bank_gap 0.192
set west_x [snap [expr {$core_x0 + $edge_gap}] $site_width]
set east_x [snap [expr {$core_x1 - $edge_gap - $bank_width}] $site_width]
set bottom [snap [expr {($core_y0 + $core_y1 - 4 * $bank_height - 3 * $bank_gap) / 2}] 0.048]
foreach bank $banks column {0 0 0 0 1 1 1 1} row {0 1 2 3 0 1 2 3} {
  set y [format %.3f [expr {$bottom + $row * ($bank_height + $bank_gap)}]]
  if {$column == 0} {
    place_locked $bank $west_x $y MY
  } else {
    place_locked $bank $east_x $y R0
  }
}
