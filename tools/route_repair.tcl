# Timing repair on the routed layout

# Time the routed layout against the level's own constraints, with port
# delays counted from the clock tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold on extracted wires, and route each round again
# with the flow's own router options
repair_routed_timing -rounds $::env(ROUTE_REPAIR_ROUNDS) \
  -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $::all_args
