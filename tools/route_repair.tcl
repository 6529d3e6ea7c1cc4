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

# Margins of this repair over sign-off, where a level sets them: the
# repair's extraction read the routed top 18 to 23 ps better in setup
# than sign-off's extraction of the same layout (runs/top-closure.rst)
proc route_repair_value {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set setup_margin [route_repair_value ROUTE_REPAIR_SETUP_MARGIN 0]
set slew_margin [route_repair_value ROUTE_REPAIR_SLEW_MARGIN $::env(SLEW_MARGIN)]
puts "route repair: setup margin $setup_margin ps, slew margin $slew_margin%"

# Repair setup and hold on extracted wires, and route each round again
# with the flow's own router options
repair_routed_timing -rounds $::env(ROUTE_REPAIR_ROUNDS) \
  -setup_margin $setup_margin \
  -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)] \
  -route_args $::all_args
