# Index change on the routed hash

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the signed-off layout, timed as sign-off times it
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
puts "eco: start"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set db [ord::get_db]

# Look up cells and nets by the plain names of the written netlist
set insts {}
foreach inst [$block getInsts] {
  dict set insts [string map {\\ ""} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ ""} [$net getName]] $net
}

proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Read the places where each index bit can take its z term
set places {}
set z_nets {}
set points [open $::env(ECO_POINTS)]
while {[gets $points line] >= 0} {
  set fields [split $line \t]
  set key [lrange $fields 0 1]
  switch [lindex $fields 2] {
    root - place {
      lassign [lrange $fields 3 end] inst_name pin_name net_name
      set iterm [[dict get $insts $inst_name] findITerm $pin_name]
      dict lappend places $key [list [lindex $fields 2] $iterm [dict get $nets $net_name] [get_property [sta_pin $iterm] slack_max]]
    }
    z {
      dict lappend z_nets $key [dict get $nets [lindex $fields 3]]
    }
  }
}
close $points

# Take the place with the most slack. The z term comes from a register, so
# its XOR may go anywhere on the path into the index.
set choices {}
dict for {key options} $places {
  set best [lindex [lsort -real -decreasing -index 3 $options] 0]
  lappend choices [list {*}$key {*}$best]
}

# Free spare XOR2 cells of each site
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+)_xor2_\d+$} [$inst getName] -> site]} {
    dict lappend spares $site $inst
  }
}

# Data cells of a path, from its end back to the launching register
proc path_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      break
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

# Tightest bits first, each on the nearest free spare of its site
set edited {}
set touched {}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach choice [lsort -real -index 5 $choices] {
  lassign $choice site bit kind iterm net slack
  set cell [$iterm getInst]
  set spare ""
  foreach candidate [dict get $spares $site] {
    if {$spare eq "" || [distance $candidate $cell] < [distance $spare $cell]} {
      set spare $candidate
    }
  }
  if {$spare eq ""} {
    error "eco: no spare XOR2 left at $site for bit $bit"
  }
  dict set spares $site [lsearch -all -inline -not -exact [dict get $spares $site] $spare]

  # Take z from its nearest driver
  set source ""
  foreach z_net [dict get $z_nets [list $site $bit]] {
    set reach [distance [net_driver $z_net] $spare]
    if {$source eq "" || $reach < $source_reach} {
      set source $z_net
      set source_reach $reach
    }
  }

  # Free the spare from its tie
  set spare_name [$spare getName]
  set tie [$block findInst ${spare_name}_tie]
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach spare_iterm [$spare getITerms] {
    if {[$spare_iterm isInputSignal]} {
      $spare_iterm disconnect
    }
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy [$block findNet ${spare_name}_low]

  # Put the spare between the chosen pin and its net. At an input the
  # spare drives the pin, at a root output it takes over the net's loads.
  set eco_net [odb::dbNet_create $block eco_index_${site}_$bit]
  $iterm disconnect
  $iterm connect $eco_net
  if {$kind eq "place"} {
    [$spare findITerm A] connect $net
    [$spare findITerm Y] connect $eco_net
  } else {
    [$spare findITerm A] connect $eco_net
    [$spare findITerm Y] connect $net
  }
  [$spare findITerm B] connect $source
  lappend touched $net $source $eco_net
  lappend edited $spare
  puts [format "eco: %s bit %d on %s/%s (%s, %.1f ps), spare %s, z from %s" $site $bit \
    [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] $kind $slack \
    $spare_name [string map {\\ ""} [$source getName]]]
}

# Drop the wires of every net whose pins changed
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route the changed nets around the existing wires
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Fill the sites that the removed ties leave
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# Time the result with extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef $::env(OBJECTS_DIR)/eco.spef

# Give each late index path faster cells, the spare first, then the cells
# behind it and ahead of it. A threshold swap keeps each cell's outline and
# pins, so the wires stay as routed. The margin covers the difference
# between this timing and sign-off's own extraction.
set margin 20.0
set swapped 0
foreach spare $edited {
  set pin [sta_pin [$spare findITerm Y]]
  set before [get_property $pin slack_max]
  while {[get_property $pin slack_max] < $margin} {
    set cells [path_cells [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]]
    set at [lsearch -exact $cells $spare]
    set order [concat [lrange $cells $at $at] [lrange $cells 0 [expr {$at - 1}]] [lrange $cells [expr {$at + 1}] end]]
    set faster ""
    foreach inst $order {
      if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name]} {
        set faster [$db findMaster $name]
        break
      }
    }
    if {$faster eq "" || $faster eq "NULL"} {
      break
    }
    $inst swapMaster $faster
    incr swapped
  }
  set after [get_property $pin slack_max]
  if {$after != $before} {
    puts [format "eco: %s path %.1f ps, %.1f ps with faster cells" [$spare getName] $before $after]
  }
}
puts "eco: $swapped cells swapped to SLVT"

puts "eco: end"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach spare $edited {
  report_checks -through [sta_pin [$spare findITerm Y]] -digits 1 -format end
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: [llength $edited] spares taken"
