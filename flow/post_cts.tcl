# Port budgets and repair after the clock tree

# Hang each SRAM on the register tree. It gets a buffer of its own, a copy
# of its nearest flop's leaf buffer driven from the same net, so that it is
# clocked with that leaf and adds no load to it. Where the flop hangs
# straight on a clock gate, the SRAM joins that net.
set block [ord::get_db_block]
set index 0
foreach entry $::macro_clocks {
  lassign $entry inst_name pin_name net_name registers
  set inst [$block findInst $inst_name]
  set macro_pin [$inst findITerm $pin_name]
  set pin_box [$macro_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the nearest flop and its leaf
  set leaf [$block findNet $net_name]
  set best ""
  foreach register $registers {
    lassign $register register_name register_pin
    set register_inst [$block findInst $register_name]
    lassign [$register_inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf [[$register_inst findITerm $register_pin] getNet]
    }
  }
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    $macro_pin connect $leaf
    continue
  }

  # Copy the leaf buffer beside the SRAM's clock pin, on the side away from the SRAM
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  set macro_box [$inst getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.5]}]
  } else {
    set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 1.5] - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
puts "post_cts: $index of [llength $::macro_clocks] macro clock pins hung on buffers of their own"

# Read the constraints again now that the tree is built, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper

# Repair hold in scan shift as well, where the chain heads see the scan
# ports with no input delay, and then return to the functional constraints
read_sdc $::env(LEVEL_SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

detailed_placement
check_placement
