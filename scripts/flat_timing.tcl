# Flat timing across the top and its partitions

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set report_dir $::env(FLAT_REPORT_DIR)
set levels [dict create rce_top $::env(FLAT_TOP) rce_cluster $::env(FLAT_CLUSTER) rce_hash $::env(FLAT_HASH)]
set partitions {u_cluster0 rce_cluster u_cluster1 rce_cluster u_cluster2 rce_cluster u_cluster3 rce_cluster u_hash rce_hash}
file mkdir $report_dir
foreach report {summary pins annotation missing_parasitics setup_paths hold_paths setup_crossing_paths hold_crossing_paths
    setup_register_paths hold_register_paths setup_register_crossing_paths hold_register_crossing_paths} {
  file delete $report_dir/$report.txt
}

proc fail {message} {
  puts "FAIL flat timing $::mode $::corner: $message"
  exit 1
}

puts "flat timing: mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
if {$corner ni {SS FF} || $mode ni {func shift} || $parasitics ni {spef estimated none}
    || $clocks ni {propagated ideal}} {
  fail "unknown corner, mode, parasitics or clocks setting"
}

# Check that every input is there before anything is read
set sdc constraints/rce_top.$mode.sdc
set inputs [list $sdc]
dict for {level dir} $levels {
  lappend inputs $dir/layout/final.v
  if {$parasitics ne "none"} {
    lappend inputs $dir/parasitics/$corner.spef
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Read the corner's cells, all three Vt, and the memories
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib*]
  }
}
foreach lib {fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$lib.lib
}

# Link the top over the partitions' netlists
dict for {level dir} $levels {
  read_verilog $dir/layout/final.v
}
link_design rce_top

# Check that every partition copy is linked to its own netlist, and that
# no cell was left as an empty box
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    fail "$instance is not in the top's netlist"
  }
  if {[get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]
      || [llength [get_cells -quiet $instance/*]] == 0} {
    fail "$instance is not linked to a $module netlist"
  }
}
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == false" *]
set boxes {}
foreach cell $leaves {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes] > 0} {
  fail "[llength $boxes] cells have no Liberty model, first: [lrange $boxes 0 4]"
}
puts "flat timing: linked rce_top with [dict size $partitions] partitions, [llength $leaves] leaf cells"

read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Read each level's parasitics, a partition's once for every copy, and
# count the drivers left without them
set missing {}
if {$parasitics ne "none"} {
  read_spef $::env(FLAT_TOP)/parasitics/$corner.spef
  dict for {instance module} $partitions {
    read_spef -path $instance [dict get $levels $module]/parasitics/$corner.spef
  }

  report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
  set file [open $report_dir/annotation.txt]
  set annotation [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read $report_dir/annotation.txt"
  }

  # Skip open outputs and drivers whose net has no load, since no wire is
  # drawn for them. A name that cannot be found counts as missing.
  foreach name [split $annotation \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_ports -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_pins -quiet $name]
    }
    if {[llength $driver] == 0} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] > 0 && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
      lappend missing $name
    }
  }
  set missing_file [open $report_dir/missing_parasitics.txt w]
  puts $missing_file [join $missing \n]
  close $missing_file
  set by_level [dict create]
  foreach name $missing {
    set first [lindex [split $name /] 0]
    dict incr by_level [expr {[dict exists $partitions $first] ? $first : "rce_top"}]
  }
  puts "flat timing: $unannotated drivers without parasitics, [llength $missing] of them with loads ($by_level), $partial in part"

  # Estimated parasitics leave out clock and constant nets, so only
  # extracted ones must cover every loaded net
  if {$parasitics eq "spef" && ([llength $missing] > 0 || $partial > 0)} {
    fail "parasitics missing on [llength $missing] loaded nets and $partial in part, first: [lrange $missing 0 9]"
  }
}

# Write the worst and total slack of the whole design
set summary [open $report_dir/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "parasitics $parasitics"
puts $summary "clocks $clocks"
puts $summary "leaf_cells [llength $leaves]"
puts $summary "nets_without_parasitics [llength $missing]"
foreach {side delay} {setup max hold min} {
  puts $summary [format "%s_wns %.1f" $side [worst_slack -$delay]]
  puts $summary [format "%s_tns %.1f" $side [total_negative_slack -$delay]]
}

# Report the worst paths of each path group
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths.txt

# Time the paths through the ports of each partition copy, and of all together
set boundary {}
dict for {instance module} $partitions {
  set pins [get_pins $instance/*]
  set boundary [concat $boundary $pins]
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $summary "${side}_crossing_$instance $slack"
  }
}
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts $summary "${side}_crossing_failing [llength $ends]"
  report_checks -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/${side}_crossing_paths.txt
}

# Register to register paths, alone and through the partitions' ports.
# The port budgets count from the mean clock arrival over the registers
# of the session, which here are those of every level and not the top's
# own, so port paths are judged by the top's sign-off run.
set registers [all_registers]
foreach {side delay} {setup max hold min} {
  foreach {name through} [list register {} register_crossing [list -through $boundary]] {
    set paths [find_timing_paths -from $registers -to $registers {*}$through -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $summary "${side}_${name}_wns $slack"
    set failing [find_timing_paths -from $registers -to $registers {*}$through -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    puts $summary "${side}_${name}_failing [llength $failing]"
    report_checks -from $registers -to $registers {*}$through -path_delay $delay -group_path_count 3 \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report_dir/${side}_${name}_paths.txt
  }
}
close $summary

# On request, the worst slack through every partition pin, for a
# comparison with the top timed on the partitions' views
if {[info exists ::env(FLAT_PIN_SLACK)] && $::env(FLAT_PIN_SLACK) eq "1"} {
  source scripts/pin_slack.tcl
  set count [write_pin_slack $report_dir/pins.txt $partitions 0]
  puts "flat timing: slack through $count partition pins in $report_dir/pins.txt"
}
puts "flat timing: reports in $report_dir"
