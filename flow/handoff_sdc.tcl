# Mode constraints of a routed level

# Read the slow corner, the macros and the partitions' slow models
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib {fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$lib.lib
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  foreach dir $::env(PARTITION_VIEWS) {
    foreach lib [glob $dir/*_slow.lib] {
      read_liberty $lib
    }
  }
}
read_db $::env(DATABASE)
read_spef $::env(SPEF_FILE)

# Resolve the port delays against the built tree, as sign-off does, so
# that the written file names a register's clock pin as the reference and
# needs no helper of its own
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(OUT_SDC)
puts "handoff_sdc: $::env(OUT_SDC) from $::env(SDC_FILE)"
