# Clock arrival by region and partition pin

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rce_top"}]
set view_corner [dict get {SS slow TT typical FF fast} $corner]

# Read the cells, the macros and the partitions' timing views at one corner
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  dict for {group release} $releases {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*] 0]
  }
}
foreach lib {fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$lib.lib
}
set partition_libs {}
if {$level eq "rce_top"} {
  foreach partition {rce_cluster rce_hash} {
    set path build/$partition/abstract/${partition}_${view_corner}.lib
    read_liberty $path
    dict set partition_libs $partition $path
  }
}
read_db $::env(DATABASE)

# Time the tree as sign-off does, on extracted or estimated wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

source scripts/partition_latency.tcl

# Find the registers on port paths, clocks and scan ports left out
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && ![string match *clk $name] && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

# Gather every clock sink by clock and group
set block [ord::get_db_block]
set arrivals [dict create]
set worst_slew 0.0
set worst_slew_pin ""
set hold_buffers 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold_buffers
  }
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    incr clock_cells
  }
  set group [expr {[$inst getGroup] eq "NULL" ? "free" : [[$inst getGroup] getName]}]
  if {[$master isBlock]} {
    set kind [expr {[dict exists $partition_libs [$master getName]] ? "partition" : "macro"}]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set kind register
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] == 0} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set clock [get_property [lindex $clocks 0] name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$kind eq "register" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [$iterm getName]
    }
    if {$kind eq "partition"} {
      set latency [view_latency [dict get $partition_libs [$master getName]] [[$iterm getMTerm] getName] $slew]
      dict lappend arrivals [list $clock "pin:$name"] $arrival
      dict lappend arrivals [list $clock "inside:$name"] [expr {$arrival + $latency}]
    } else {
      dict lappend arrivals [list $clock "$kind:$group"] $arrival
      if {$kind eq "register" && [dict exists $port_registers [string map {\\ ""} $name]]} {
        dict lappend arrivals [list $clock "port registers"] $arrival
      }
    }
  }
}

# Report count, earliest, mean, latest and spread of each group
set report [open $::env(REPORT) w]
proc say {handle line} {
  puts $line
  puts $handle $line
}
say $report "clock report: $::env(DATABASE) at $corner"
say $report [format "%-11s %-28s %7s %8s %8s %8s %8s" clock group sinks earliest mean latest spread]
set clocks [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]
foreach clock $clocks {
  set all {}
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key key_clock group
    if {$key_clock ne $clock} {
      continue
    }
    set values [dict get $arrivals $key]
    set count [llength $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say $report [format "%-11s %-28s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
    if {![string match pin:* $group] && $group ne "port registers"} {
      lappend all {*}$values
    }
  }
  set sum 0.0
  foreach value $all {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  say $report [format "%-11s %-28s %7d %8.1f %8.1f %8.1f %8.1f" $clock "all sinks" [llength $all] $low [expr {$sum / [llength $all]}] $high [expr {$high - $low}]]
}
say $report [format "worst register clock slew %.1f ps at %s" $worst_slew $worst_slew_pin]
say $report "clock tree cells $clock_cells, hold buffers $hold_buffers"
close $report
