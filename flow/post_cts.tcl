# Port budgets and repair after the clock tree

# Hang each SRAM on the register tree. It gets a buffer of its own, a copy
# of its nearest flop's leaf buffer driven from the same net, so that it is
# clocked with that leaf and adds no load to it. A gated SRAM's clock gate
# takes the place of that copy. Where the flop hangs straight on a clock
# gate, the SRAM or its gate joins that net.
set block [ord::get_db_block]
set index 0
set gated {}
foreach entry $::macro_clocks {
  lassign $entry inst_name pin_name net_name registers gate_name
  set inst [$block findInst $inst_name]
  set macro_pin [$inst findITerm $pin_name]
  set pin_box [$macro_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Find the nearest flop and its leaf
  set leaf [$block findNet $net_name]
  set best ""
  set nearest ""
  foreach register $registers {
    lassign $register register_name register_pin
    set register_inst [$block findInst $register_name]
    lassign [$register_inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf [[$register_inst findITerm $register_pin] getNet]
      set nearest [$register_inst findITerm $register_pin]
    }
  }
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$gate_name ne ""} {
    set macro_pin [[$block findInst $gate_name] findITerm CLK]
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    $macro_pin connect $leaf
    continue
  }

  # Put a gated macro's clock gate in place of the leaf buffer's copy
  if {$gate_name ne ""} {
    set buffer [$block findInst $gate_name]
    if {[info exists ::env(MACRO_GATE_CELL)]} {
      $buffer swapMaster [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
    }
    $macro_pin connect [[$leaf_driver findITerm A] getNet]
    if {$nearest ne ""} {
      lappend gated [list $gate_name [[$inst findITerm $pin_name] getName /] [$nearest getName /]]
    }
  } else {

    # Copy the leaf buffer beside the SRAM's clock pin, on the side away from the SRAM
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $macro_pin connect $net
  }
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

# Move each macro gate up the tree, one buffer at a time, while its macro
# is clocked more than MACRO_GATE_MAX_LATE ps after its nearest register.
# The gate's delay exceeds a leaf buffer's, and a macro clocked late costs
# hold buffers on all its inputs and raises the latency that the level's
# timing view gives the level above.
set moves 0
for {set pass 0} {$pass < 3 && [llength $gated]} {incr pass} {
  set moved 0
  foreach entry $gated {
    lassign $entry gate_name macro_pin_name register_pin_name
    set late [expr {[get_property [get_pins $macro_pin_name] arrival_max_rise]
                    - [get_property [get_pins $register_pin_name] arrival_max_rise]}]
    if {$late <= $::env(MACRO_GATE_MAX_LATE)} {
      continue
    }
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr moved
  }
  if {$moved == 0} {
    break
  }
  incr moves $moved
  estimate_parasitics -placement
}
if {[llength $gated]} {
  set worst_late -1e9
  foreach entry $gated {
    lassign $entry gate_name macro_pin_name register_pin_name
    set late [expr {[get_property [get_pins $macro_pin_name] arrival_max_rise]
                    - [get_property [get_pins $register_pin_name] arrival_max_rise]}]
    set worst_late [expr {max($worst_late, $late)}]
  }
  puts [format "post_cts: %d macro gates, %d moves up the tree, latest macro %.1f ps after its nearest register" \
    [llength $gated] $moves $worst_late]
}

# Raise the clock gates of late port registers. A gate stands at a leaf of
# the tree like a register, and its own branch then clocks its registers a
# gate and a buffer later than their neighbours. Where the level sets
# PORT_GATE_MAX_LATE, each gate with a port register clocked more than that
# many ps after the mean of all the clock's registers, the mean that the
# port window counts from, is moved up the tree, one buffer at a time.
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
  }
  return ""
}

if {[info exists ::env(PORT_GATE_MAX_LATE)]} {
  set inputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && ![string match *clk $name] && ![string match scan_* $name]} {
      lappend inputs $port
    }
  }
  set port_clock_pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set port_clock_pins [[$inst findITerm CLK] getName /] [$inst findITerm CLK]
    }
  }

  # Group the port registers by their clock, and by the gate that clocks them
  set clock_of [dict create]
  set gate_pins [dict create]
  dict for {pin iterm} $port_clock_pins {
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict set clock_of $pin [get_full_name [lindex $clocks 0]]
    set gate [clock_gate_of $iterm]
    if {$gate ne ""} {
      dict lappend gate_pins [$gate getName] $pin
    }
  }

  # Every register of the level, by clock, for the mean arrival that the
  # port window counts from
  set register_clock [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [[$inst findITerm CLK] getName /]
    set clocks [get_property [get_pins $pin] clocks]
    if {[llength $clocks] == 1} {
      dict set register_clock $pin [get_full_name [lindex $clocks 0]]
    }
  }

  set gate_moves 0
  set previous [dict create]
  set settled [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set totals [dict create]
    set counts [dict create]
    dict for {pin clock} $register_clock {
      dict incr counts $clock
      if {![dict exists $totals $clock]} {
        dict set totals $clock 0.0
      }
      dict set totals $clock [expr {[dict get $totals $clock] + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set moved 0
    dict for {gate_name pins} $gate_pins {
      if {[dict exists $settled $gate_name]} {
        continue
      }
      set clock [dict get $clock_of [lindex $pins 0]]
      set mean [expr {[dict get $totals $clock] / [dict get $counts $clock]}]
      set latest -1e9
      foreach pin $pins {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
      }
      if {$latest - $mean <= $::env(PORT_GATE_MAX_LATE)} {
        continue
      }
      set clock_pin [[$block findInst $gate_name] findITerm CLK]
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        continue
      }
      set upper [[$driver findITerm A] getNet]
      dict set previous $gate_name [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      incr moved
    }
    if {$moved == 0} {
      break
    }
    incr gate_moves $moved
    estimate_parasitics -placement

    # Take a move back where it put one of the gate's port registers more
    # than PORT_GATE_MAX_EARLY ps ahead of the mean
    set undone 0
    dict for {gate_name net} $previous {
      set pins [dict get $gate_pins $gate_name]
      set clock [dict get $clock_of [lindex $pins 0]]
      set mean [expr {[dict get $totals $clock] / [dict get $counts $clock]}]
      set earliest 1e9
      foreach pin $pins {
        set earliest [expr {min($earliest, [get_property [get_pins $pin] arrival_max_rise])}]
      }
      if {$mean - $earliest > $::env(PORT_GATE_MAX_EARLY)} {
        set clock_pin [[$block findInst $gate_name] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        dict set settled $gate_name 1
        incr undone
      }
    }
    set previous [dict create]
    if {$undone} {
      incr gate_moves [expr {-$undone}]
      estimate_parasitics -placement
    }
  }
  puts [format "post_cts: %d port registers, %d behind %d gates, %d gate moves up the tree" \
    [dict size $clock_of] [llength [concat {*}[dict values $gate_pins]]] [dict size $gate_pins] $gate_moves]

  # Delay each leaf with a port register more than PORT_LEAF_MAX_EARLY ps
  # ahead of the mean, with a tree buffer ahead of all its loads, where no
  # sink of the leaf lies more than PORT_LEAF_MAX_LATE ps after the mean. A
  # leaf that also clocks a gate is left alone, since the gate's branch is
  # later.
  if {[info exists ::env(PORT_LEAF_MAX_EARLY)]} {
    set totals [dict create]
    set counts [dict create]
    dict for {pin clock} $register_clock {
      dict incr counts $clock
      if {![dict exists $totals $clock]} {
        dict set totals $clock 0.0
      }
      dict set totals $clock [expr {[dict get $totals $clock] + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set leaves [dict create]
    dict for {pin clock} $clock_of {
      dict set leaves [[[dict get $port_clock_pins $pin] getNet] getName] $clock
    }
    set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
    set delayed 0
    set delayed_sinks 0
    dict for {net_name clock} $leaves {
      set mean [expr {[dict get $totals $clock] / [dict get $counts $clock]}]
      set net [$block findNet $net_name]
      set sinks {}
      set latest -1e9
      set earliest 1e9
      set gated 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] || ![[[$iterm getInst] getMaster] isSequential]} {
          set gated 1
        }
        set pin [$iterm getName /]
        lappend sinks $pin
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        if {[dict exists $clock_of $pin]} {
          set earliest [expr {min($earliest, $arrival)}]
        }
      }
      if {$gated || [llength $sinks] == 0 || $earliest >= $mean - $::env(PORT_LEAF_MAX_EARLY)
          || $latest > $mean + $::env(PORT_LEAF_MAX_LATE)} {
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $sinks] -buffer_name port_delay -net_name port_delay
      incr delayed
      incr delayed_sinks [llength $sinks]
    }
    foreach inst [$block getInsts] {
      if {[string match port_delay* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setSigType CLOCK
          }
        }
      }
    }
    estimate_parasitics -placement
    puts [format "post_cts: %d early leaves of port registers delayed by a buffer each, %d sinks" $delayed $delayed_sinks]
  }
}

repair_timing_helper

# Give each register right behind a scan input, or behind an input that
# the level's PORT_HOLD_PORTS names, two buffers of its own. In shift these
# ports have no input delay, and routing moved these few paths by more
# than the hold margin. A larger margin for the whole repair would buffer
# every link of every chain. Only buffers and inverters are followed from
# the port.
set hold_ports [expr {[info exists ::env(PORT_HOLD_PORTS)] ? $::env(PORT_HOLD_PORTS) : {}}]
set heads 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set named 0
  foreach pattern $hold_ports {
    if {[string match $pattern $port]} {
      set named 1
    }
  }
  if {$named} {
    set data_pins {D}
  } elseif {[string match scan_in* $port]} {
    set data_pins {SI}
  } else {
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    continue
  }

  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master getType] ne "CORE"} {
          continue
        }
        if {[$master isSequential] && [[$iterm getMTerm] getName] in $data_pins} {
          set pin [get_pins [$iterm getName]]
          for {set step 0} {$step < 2} {incr step} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name port_hold -net_name port_hold
          }
          incr heads
        } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]
                  || [string match {HB*} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
puts "post_cts: $heads registers behind scan and reset inputs buffered"

# Buffer the scan enable and test mode nets for slew as well, where the
# level asks for it. The functional constraints hold them constant, and
# repair skips constant nets. At the top this repair of the whole design
# buffered the north strip past what detailed routing could fill.
if {[info exists ::env(REPAIR_TEST_NETS)] && $::env(REPAIR_TEST_NETS)} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set wire_limit {}
  if {[info exists ::env(TEST_NET_MAX_WIRE_LENGTH)]} {
    set wire_limit [list -max_wire_length $::env(TEST_NET_MAX_WIRE_LENGTH)]
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$wire_limit
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Repair hold in scan shift as well, and then return to the functional
# constraints
read_sdc $::env(LEVEL_SHIFT_SDC)
estimate_parasitics -placement
set shift_hold_margin [expr {[info exists ::env(SHIFT_HOLD_SLACK_MARGIN)] ? $::env(SHIFT_HOLD_SLACK_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $shift_hold_margin
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

detailed_placement
check_placement
