# Top power grid, M1 to M9

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 a resistance. The platform sets none, and the drop
# analysis in the final report then stops (PSM-0021). The database keeps
# the value for the later stages.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Rails and M5/M6 straps for the top's own cells in the strips and
# channels, as in the partitions. The strips hold the densest logic of the
# die, and the north strip lies farthest from a VSS bump row.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.432
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 pairs every 10.8 um take about 15% of the M7 tracks over the
# partitions and leave the rest to the buses that fly over them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 carry no signals, so they are drawn at the widest strap that
# the rules allow, 6 um apart. A 16 um pad then covers two or three straps
# of its own rail, and the spreading from the bumps stays small.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The platform's via arrays between these straps break the cut spacing
# rules, so the cut pitches are given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps. Give them the rows'
# halo, so that the core grid keeps its straps and vias out of them. With
# less, core straps can reach into a partition's edge, and both grids then
# drop V6 arrays on one M7 crossing, too close for the cut spacing.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rce_cluster rce_hash} -halo $halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
