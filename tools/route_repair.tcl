# Timing repair on the routed layout

# Keep the flow's barred cells out of the repair. The router's stage does
# not set them, and the first repairs chose the platform's weakest hold
# buffers for slew.
set_dont_use $::env(DONT_USE_CELLS)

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
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
  -route_args $::all_args
