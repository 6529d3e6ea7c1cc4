# Last violations on the routed top

# Time the routed layout as sign-off does, with 5% OCV on extracted wires.
# The margins cover the difference between this extraction and sign-off's:
# the layout of run top-5 read +11.4 ps here and -6.4 ps in sign-off, and
# its slews up to 20 ps lower.
# The extraction takes the cut resistances of the platform's RC settings,
# which the technology LEF leaves out, as sign-off's does. The port
# registers' clock arrivals still read 3 to 17 ps earlier than in
# sign-off's extraction, and -6 to +7.4 ps apart from it against their
# own mean, which the port window's margin covers.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The timer takes the extracted wires through a SPEF file
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/5_2_last_violations.spef
write_spef $spef_file
read_spef $spef_file
set db [ord::get_db]
set block [ord::get_db_block]

# Port window: every port register of core_clk must be clocked within
# PORT_WINDOW ps of the mean arrival of all the clock's registers, at SS
# without derates. Where routing leaves one outside, less PORT_WINDOW_MARGIN,
# the tree buffer that clocks it takes another threshold: one step slower
# (SLVT, LVT, RVT) for an early register, one faster for a late one, where
# the buffer clocks no port register outside on the other side. A register
# whose buffer has no such step takes the buffer above it, for an early one
# only where that buffer drives nothing else. A
# threshold swap keeps the routed wires. A swap that puts a port register
# outside the window on the other side is taken back.
proc threshold_step {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[lindex $order $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc clock_driver {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

if {[info exists ::env(PORT_WINDOW)]} {
  set window [expr {$::env(PORT_WINDOW) - $::env(PORT_WINDOW_MARGIN)}]
  set clock_name core_clk

  # Port registers, as the flow's tree step finds them, and the heads of
  # the scan chains, which sign-off's window counts too: a chain head's
  # scan input is timed from scan_in in the function mode as well.
  set inputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && ![string match *clk $name] && $name ne "scan_en"} {
      lappend inputs $port
    }
  }
  set port_pins [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      set pin [get_pins [[$inst findITerm CLK] getName /]]
      if {[get_full_name [lindex [get_property $pin clocks] 0]] eq $clock_name} {
        dict set port_pins [[$inst findITerm CLK] getName /] [$inst findITerm CLK]
      }
    }
  }

  # every register of the clock, for the mean
  set register_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins [[$inst findITerm CLK] getName /]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock_name} {
      lappend register_pins $pin
    }
  }

  proc port_outside {register_pins port_pins window} {
    set total 0.0
    foreach pin $register_pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $register_pins]}]
    set outside [dict create]
    dict for {name iterm} $port_pins {
      set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
      if {abs($offset) > $window} {
        dict set outside $name $offset
      }
    }
    return [list $mean $outside]
  }

  set swaps 0
  set undone 0
  set settled [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [port_outside $register_pins $port_pins $window] mean outside
    puts [format "port window: pass %d, mean %.1f ps, %d port registers outside %.1f ps" $pass $mean [dict size $outside] $window]
    if {[dict size $outside] == 0} {
      break
    }

    # choose one buffer a register, and one direction a buffer
    set wanted [dict create]
    dict for {name offset} $outside {
      set direction [expr {$offset < 0 ? 1 : -1}]
      set buffer [clock_driver [dict get $port_pins $name]]
      while {$buffer ne "" && [threshold_step $buffer $direction] eq ""} {
        set input [$buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          set buffer ""
          break
        }
        set upper [clock_driver $input]

        # an early register climbs only a chain of single loads
        if {$direction > 0 && ($upper eq "" || [llength [[$input getNet] getITerms]] != 2)} {
          set buffer ""
          break
        }
        set buffer $upper
      }
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set key [$buffer getName]
      if {[dict exists $settled $key]} {
        continue
      }
      if {![dict exists $wanted $key]} {
        dict set wanted $key [list $buffer $direction [list $name]]
      } elseif {[lindex [dict get $wanted $key] 1] != $direction} {
        dict set wanted $key [list $buffer 0 {}]
      } else {
        dict set wanted $key [list $buffer $direction [concat [lindex [dict get $wanted $key] 2] [list $name]]]
      }
    }
    set changed {}
    dict for {key entry} $wanted {
      lassign $entry buffer direction reasons
      set master [expr {$direction == 0 ? "" : [threshold_step $buffer $direction]}]
      if {$master ne ""} {
        set sinks $reasons
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
          lappend sinks [$iterm getName /]
        }
        lappend changed [list $buffer [$buffer getMaster] $direction $sinks]
        $buffer swapMaster $master
        incr swaps
      }
    }
    if {[llength $changed] == 0} {
      break
    }

    # take back a swap that pushed one of its port registers out on the other side
    lassign [port_outside $register_pins $port_pins $window] mean outside
    foreach entry $changed {
      lassign $entry buffer master direction sinks
      foreach name $sinks {
        if {[dict exists $outside $name] && [dict get $outside $name] * $direction > 0} {
          $buffer swapMaster $master
          dict set settled [$buffer getName] 1
          incr undone
          incr swaps -1
          break
        }
      }
    }
  }
  lassign [port_outside $register_pins $port_pins $window] mean outside
  puts [format "port window: %d tree buffers swapped, %d taken back, %d port registers outside %.1f ps of the mean %.1f ps" \
    $swaps $undone [dict size $outside] $window $mean]
}

# Count the port delays from the clock's mean arrival on the extracted
# layout, after the window's swaps, as sign-off does. The routed repair read
# the constraints before its extraction, and its mean lay about 26 ps below
# sign-off's, which read the fetch unit's read data inputs 24 ps better in
# setup than sign-off did.
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
set setup_margin 25.0
set hold_margin 10.0
set slew_limit 280.0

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
