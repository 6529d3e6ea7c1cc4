# Netlist and estimated parasitics of a placed level

set out_dir $::env(OUT_DIR)
file mkdir $out_dir/layout $out_dir/parasitics

# Read the slow corner's cells. The wire estimates do not depend on the
# corner, so one file serves both.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$date.lib*]
  }
}
foreach lib {fakeram_256x128 fakeregfile_32x46} {
  read_liberty $lib_dir/$lib.lib
}
read_db $::env(DATABASE)

# Write the netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/layout/final.v
puts "flat inputs: $out_dir/layout/final.v without [llength $physical] physical cell types"

# Estimate the wires from the placement. No constraints are read, because
# clock nets would then be left out. Constant nets are left out anyway.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
puts "flat inputs: $out_dir/parasitics/SS.spef and FF.spef, estimated from the placement"
