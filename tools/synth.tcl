# Synthesis of one level
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
file mkdir $out_dir
puts "synth: $level into $out_dir"

# Read the slow corner, LVT and RVT, with the macros' views last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_32x46.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Keep out flops without a scan twin, so that every flop can become SDFH
# after the floorplan. The platform's weak and mid-size cells stay out too.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Read the RTL. Partitions are hardened, so the top sees them as boxes.
set sources [concat rtl/rce_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/rce_pkg.sv]]
if {$level eq "rce_top"} {
  read_rtl -top $level -blackbox rce_cluster -blackbox rce_hash $sources
} else {
  read_rtl -top $level $sources
}

# Group every cell into its module, with logic still optimized across the
# borders, so that the flat netlist names each cell after its unit and the
# layout can place units by region
set_keep_hierarchy -all -across

# Registers keep their names and polarity for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "rce_top"} {
  set_reset_inputs {core_rst_n fabric_rst_n}
} else {
  set_reset_inputs core_rst_n
}

# Infer clock gates on the ICG cell. The scan flow ties their test
# enables to test_mode.
set_clock_gating -cells ICGx1_ASAP7_75t_R

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? min(8, $::env(NUM_CORES)) : 4}]
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/synth.v
puts "synth: $level done"
