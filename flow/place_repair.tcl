# Setup repair after detailed placement

# Repair setup on the placed netlist, so that the placed slack shows what
# the RTL leaves and not what sizing can mend. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
