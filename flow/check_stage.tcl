# Stage check for CI

set level $::env(LEVEL)
set design_file $::env(DESIGN_FILE)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$level.func.sdc"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {}
if {$level eq "rce_top"} {
  set partitions {rce_cluster rce_hash}
}

# Print one section of the report
proc section {name text} {
  puts "== begin $name"
  set text [string trimright $text]
  if {$text ne ""} {
    puts $text
  }
  puts "== end $name"
}

proc result {name value} {
  puts [format "result %-24s %s" $name $value]
}

# Read both corners: slow for setup, fast for hold
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner slow $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
    read_liberty -corner fast $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$date.lib.gz
  }
  read_liberty -corner slow $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty -corner fast $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}

# The SRAMs have one typical view, which serves both corners
foreach macro {fakeram_256x128 fakeregfile_32x46} {
  read_liberty -corner slow $lib_dir/$macro.lib
  read_liberty -corner fast $lib_dir/$macro.lib
}
foreach partition $partitions {
  read_liberty -corner slow build/$partition/abstract/${partition}_slow.lib
  read_liberty -corner fast build/$partition/abstract/${partition}_fast.lib
}

# Read the layout. A DEF needs the platform's LEFs and the partitions' abstracts.
if {[file extension $design_file] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_32x46.lef
  foreach partition $partitions {
    read_lef build/$partition/abstract/$partition.lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
puts "check_stage: $level $stage from $design_file with $sdc_file"

# Read the constraints and keep every message
tee -variable sdc_log [list read_sdc $sdc_file]
section sdc $sdc_log
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|names nothing|matches nothing|no objects} $line]} {
    incr unmatched
  }
}
result sdc_unmatched $unmatched

# Estimate wires from the placement
source $platform/setRC.tcl
estimate_parasitics -placement

# Check the constraints for unconstrained endpoints and unclocked registers
tee -variable endpoint_log -quiet {check_setup -verbose -unconstrained_endpoints}
section unconstrained_endpoints $endpoint_log
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $endpoint_log -> count
result unconstrained_endpoints $count

tee -variable port_log -quiet {check_setup -verbose -no_input_delay -no_output_delay}
section port_delays $port_log
set count 0
foreach {match number} [regexp -all -inline {There (?:are|is) (\d+) (?:input|output) ports? missing} $port_log] {
  incr count $number
}
result missing_port_delays $count

tee -variable clock_log -quiet {check_setup -verbose -no_clock}
set count 0
regexp {There (?:are|is) (\d+) unclocked} $clock_log -> count

# Spare flops hold their clock on a tie cell and are no registers of the
# design, so they are listed apart and do not count
set listing {}
set spares {}
foreach line [split $clock_log "\n"] {
  if {[regexp {^\s+(spare_\S+)/CLK$} $line -> name]} {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set tied 0
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      lappend spares $name
      continue
    }
  }
  if {![regexp {There (?:are|is) \d+ unclocked} $line]} {
    lappend listing $line
  }
}
set unclocked [expr {$count - [llength $spares]}]
if {$unclocked > 0} {
  set listing [linsert $listing 0 "There are $unclocked unclocked register or latch pins, spare flops aside."]
}
section unclocked_registers [join $listing "\n"]
puts "spare flops with a tied clock: [llength $spares]"
result unclocked_registers $unclocked

# Check that every cell is legally placed
set placement_report [file rootname $::env(REPORT)].placement.txt
file delete $placement_report
set failed [catch {tee -variable placement_log -quiet [list check_placement -verbose -report_file_name $placement_report]} message]
section placement "$placement_log\n[expr {$failed ? $message : ""}]"
# Sum the counts of the failed checks, such as "check failed (12)"
set faults 0
foreach {match number} [regexp -all -inline {check failed \((\d+)\)} $placement_log] {
  incr faults $number
}
if {$failed && $faults == 0} {
  set faults 1
}
result placement_faults $faults

# Check every macro: placed, inside the core, not rotated, and on the grid,
# which means its origin on the manufacturing grid and the centre of every
# signal pin on a track of the pin's layer
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
set macro_log ""
set macro_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "orientation [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "origin off the manufacturing grid"
  }

  # Compare each pin centre with its layer's tracks
  set transform [$inst getTransform]
  set off_track 0
  set first ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} {
          continue
        }
        set rect [$shape getBox]
        $transform apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set key [$layer getName]/y
          if {![info exists on_track($key)]} {
            foreach coordinate [$tracks getGridY] {
              set on_track($key,$coordinate) 1
            }
            set on_track($key) 1
          }
        } else {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set key [$layer getName]/x
          if {![info exists on_track($key)]} {
            foreach coordinate [$tracks getGridX] {
              set on_track($key,$coordinate) 1
            }
            set on_track($key) 1
          }
        }
        if {![info exists on_track($key,$centre)]} {
          incr off_track
          if {$first eq ""} {
            set first "[[$iterm getMTerm] getName] on [$layer getName] at [ord::dbu_to_microns $centre]"
          }
        }
        break
      }
    }
  }
  if {$off_track > 0} {
    lappend faults "$off_track pins off their tracks, first $first"
  }
  foreach fault $faults {
    append macro_log "$name: $fault\n"
    incr macro_faults
  }
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      append macro_log "[[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]\n"
      incr overlaps
    }
  }
}
append macro_log "[llength $macros] macros checked"
section macros $macro_log
result macro_faults $macro_faults
result macro_overlaps $overlaps

# Check that every shape of each supply is connected
foreach net {VDD VSS} {
  set failed [catch {tee -variable supply_log -quiet [list check_power_grid -net $net]} message]
  section supply_$net "$supply_log\n[expr {$failed ? $message : ""}]"
  result supply_$net [expr {$failed ? "fail" : "connected"}]
}

# Count signal nets without wires once the stage is routed
if {$stage eq "route"} {
  set unrouted 0
  set unrouted_log ""
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      append unrouted_log "[$net getName]\n"
    }
  }
  section unrouted_nets $unrouted_log
  result unrouted_nets $unrouted

  # Count the detailed router's own violations
  set drc_file $::env(DRC_REPORT)
  set channel [open $drc_file]
  set drc_text [read $channel]
  close $channel
  set drc_count [regexp -all -line {^\s*violation type:} $drc_text]
  section router_drc "$drc_file\n[join [lrange [split $drc_text "\n"] 0 20] "\n"]"

  # A report with lines but no violation read is in an unknown form
  if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    set drc_count "unparsed"
  }
  result router_drc $drc_count
} else {
  result unrouted_nets "n/a $stage"
  result router_drc "n/a $stage"
}

# Once the tree is built, time with propagated clocks and the constraints
# as the flow reads them then. A gated macro is clocked later than its
# registers on purpose, and ideal clocks would time it as if it were not.
# A routed layout is timed on its extracted wires where the flow wrote them.
set tree_built [expr {$stage in {cts route}}]
if {$tree_built} {
  set ::clock_tree_built 1
  tee -variable tree_sdc_log -quiet [list read_sdc $sdc_file]
  set_propagated_clock [all_clocks]
  set spef_file [file rootname $design_file].spef
  if {$stage eq "route" && [file exists $spef_file]} {
    read_spef $spef_file
  }
}

# Report setup and hold in the functional mode at both corners. Once the
# tree is built only register to register paths count, because the port
# budgets count from the registers' mean clock arrival, which sign-off
# takes on extracted wires and this estimate does not.
set path_scope {}
if {$tree_built} {
  set path_scope [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
}
foreach corner {slow fast} {
  set scene [sta::find_corner $corner]
  foreach {check min_max} {setup max hold min} {
    if {$tree_built} {
      set paths [find_timing_paths {*}$path_scope -path_delay $min_max -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set worst 0.0
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
      }
    } else {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
    }
    result ${check}_wns_$corner [format %.3f [expr {min(0.0, $worst) + 0.0}]]
    result ${check}_tns_$corner [format %.3f [expr {$total + 0.0}]]
  }
}
tee -variable path_log -quiet [list report_checks {*}$path_scope -path_delay min_max -group_path_count 3 \
  -fields {fanout cap slew} -digits 1]
section worst_paths $path_log
puts "check_stage: done"
