# Hash pin sides

source $::env(FLOW_SCRIPTS)/pin_common.tcl

# Probe ports face the clusters, cluster 0 and 2 to the west, 1 and 3 to
# the east, each at the height of its cluster. Inserts come in along the
# east channel, and clock, reset and test from the south.
probe_bus probe0_ left [expr {$probe_base + $cluster_stride}]
probe_bus probe2_ left $probe_base
probe_bus probe1_ right [expr {$probe_base + $cluster_stride}]
probe_bus probe3_ right $probe_base
set channel_low [expr {165.24 / $height}]
set channel_high [expr {$cluster_stride / $height}]
pins_on right $channel_low $channel_high {insert_*}
pins_on bottom 0.30 0.70 {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
