# Abstract and timing model of a level

set level $::env(LEVEL)
set out_dir $::env(ABSTRACT_DIR)
set corner $::env(ABSTRACT_CORNER)
file mkdir $out_dir

# Read one corner only, so that the model carries that corner's delays
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
# The releases that the flow reads. The kit also holds a later fast RVT
# release of the simple gates, which the flow does not use.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  dict for {group release} $releases {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${release}.lib*] 0]
  }
}
foreach lib {fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$lib.lib
}

# Read the partitions of a top level by their own model of the same corner
if {[info exists ::env(PARTITION_VIEWS)]} {
  foreach dir $::env(PARTITION_VIEWS) {
    foreach lib [glob $dir/*_$corner.lib] {
      read_liberty $lib
    }
  }
}
read_db $::env(DATABASE)

# Leave out the port drivers, which the model would count into every arc
set sdc [open constraints/$level.func.sdc]
set text [read $sdc]
close $sdc
set model_sdc $out_dir/$level.model.sdc
set copy [open $model_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $model_sdc

# Take the extracted parasitics of a routed layout, or estimate a placed one
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
  report_parasitic_annotation
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Keep the real shapes within 1 um of the edge, so that the top reaches the
# pins between the partition's own wires, and close the rest
write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $out_dir/$level.lef
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
puts "abstract: $out_dir/$level.lef and ${level}_$corner.lib"
