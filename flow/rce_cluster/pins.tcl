# Cluster pin sides

source $::env(FLOW_SCRIPTS)/pin_common.tcl

# Probe ports and the clock face the hash on the east edge. Reset, test
# and scan ports go to the outer (west) edge, where the die margin leads
# them to the south strip. Rays, results, fetches, fill beats and
# configuration come from the north strip across the north edge.
probe_bus probe_ right $probe_base
pins_on right 0.74 0.80 {core_clk}
pins_on left 0.05 0.60 {core_rst_n test_mode scan_en scan_in* scan_out*}
pins_on top 0.02 0.98 {cfg_* ray_* result_* fetch_* fill_* perf_*}
