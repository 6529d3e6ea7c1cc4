# The top timed on its partitions' timing views of one corner, as the
# top's sign-off run times it, with the worst slack through every
# partition pin written for a comparison with flat timing
# (scripts/view_compare.py). One corner a session, so that each view
# carries its own corner's delays.

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set top_dir $::env(VIEW_TOP)
set view_dirs $::env(VIEW_DIRS)
set report_dir $::env(VIEW_REPORT_DIR)
set partitions {u_cluster0 rce_cluster u_cluster1 rce_cluster u_cluster2 rce_cluster u_cluster3 rce_cluster u_hash rce_hash}
set view_corner [dict get {SS slow TT typical FF fast} $corner]
file mkdir $report_dir
file delete $report_dir/pins.txt

proc fail {message} {
  puts "FAIL view timing $::mode $::corner: $message"
  exit 1
}

set sdc constraints/rce_top.$mode.sdc
set inputs [list $sdc $top_dir/layout/final.v $top_dir/parasitics/$corner.spef]
foreach module {rce_cluster rce_hash} {
  set found {}
  foreach dir $view_dirs {
    if {[file readable $dir/${module}_$view_corner.lib]} {
      lappend found $dir/${module}_$view_corner.lib
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] views ${module}_$view_corner.lib in $view_dirs"
  }
  lappend inputs [lindex $found 0]
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
puts "view timing: mode $mode, corner $corner, views [lrange $inputs 3 end]"

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib*]
  }
}
foreach lib {fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$lib.lib
}
foreach lib [lrange $inputs 3 end] {
  read_liberty $lib
}
read_verilog $top_dir/layout/final.v
link_design rce_top

dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $module
      || [get_property $cell liberty_cell] in {"" NULL}} {
    fail "$instance is not a $module view"
  }
}

read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_dir/parasitics/$corner.spef

source scripts/pin_slack.tcl
set count [write_pin_slack $report_dir/pins.txt $partitions 1]
puts [format "view timing: %d partition pins, worst setup %.1f, worst hold %.1f" $count [worst_slack -max] [worst_slack -min]]
puts "view timing: reports in $report_dir"
