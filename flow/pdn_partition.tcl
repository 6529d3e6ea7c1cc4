# Partition power grid, M1 to M6

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, straps on M5 and M6. The M6 straps are the
# partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Most of the drop is in the 18 nm rails between straps, so the M5 pairs
# repeat every 2.7 um. The offset places a pair just inside rows that start
# 1 um beside a macro on the 2.7 um grid (the hash's west banks), where the
# clock leaves and hold buffers at the SRAM pins crowd the row ends.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.432
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: their M4 supply bars meet M5 straps drawn over them. The halo
# stays inside the 1 um row halo, so that the core straps still reach the
# first rail beside each macro.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Register files draw about 8 mW each on 6 x 17 um, mostly at their two
# clock pins. One strap pair carried it all and dropped 55 mV, so five pairs
# cross each one, with a VDD strap over the middle of the bars, where the
# drop analysis puts each bar's current.
if {[[ord::get_db] findMaster fakeregfile_32x46] ne "NULL"} {
  define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.388
  add_pdn_connect -grid register_files -layers {M4 M5}
  add_pdn_connect -grid register_files -layers {M5 M6}
}
