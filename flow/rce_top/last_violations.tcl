# Last violations on the routed top

# Time the routed layout as sign-off does, with 5% OCV on extracted wires.
# The margins cover the difference between this extraction and sign-off's:
# the layout of run top-5 read +11.4 ps here and -6.4 ps in sign-off, and
# its slews up to 20 ps lower.
# The timer takes the extracted wires through a SPEF file
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/5_2_last_violations.spef
write_spef $spef_file
read_spef $spef_file
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set setup_margin 25.0
set hold_margin 10.0
set slew_limit 280.0
set db [ord::get_db]
set block [ord::get_db_block]

# Swap a cell to the fastest threshold of its footprint. A threshold swap
# keeps the cell's outline and pins, so the routed wires stay as they are.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  set master [[ord::get_db] findMaster $faster]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Setup: along each late path, from its end back, until it meets the margin
set swapped {}
set paths 0
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
  incr paths
  set end_pin [get_property $path endpoint]
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0 && ![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  foreach inst [lreverse $insts] {
    if {[get_property $end_pin slack_max] >= $setup_margin} {
      break
    }
    set master [faster_master $inst]
    if {$master ne ""} {
      lappend swapped [list $inst [$inst getMaster]]
      $inst swapMaster $master
    }
  }
}

# Take back a swap that leaves less than the hold margin at the cell
set restored 0
foreach entry $swapped {
  lassign $entry inst master
  foreach iterm [$inst getITerms] {
    set output [get_pins -quiet [$iterm getName]]
    if {[$iterm isOutputSignal] && [llength $output] && [get_property $output slack_min] < $hold_margin} {
      $inst swapMaster $master
      incr restored
      break
    }
  }
}
puts "last violations: $paths paths under $setup_margin ps of setup slack, [expr {[llength $swapped] - $restored}] cells swapped to SLVT, $restored taken back for hold"

# Slew: give the driver of every net over the limit the fastest threshold
set drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] == 0} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$worst > $slew_limit && $driver ne ""} {
    set master [faster_master $driver]
    if {$master ne ""} {
      $driver swapMaster $master
      incr drivers
    }
  }
}
puts "last violations: $drivers drivers of nets over [format %.0f $slew_limit] ps of slew swapped to SLVT"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set_timing_derate -early 1.0
set_timing_derate -late 1.0
