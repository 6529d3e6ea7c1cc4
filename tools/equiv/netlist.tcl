# Netlist for the equivalence check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take the scan outputs off, as off the reference. Their nets stay, so the
# chain ends are still driven and nothing else changes.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Leave out cells without logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $::env(NETLIST) from $::env(DATABASE), [llength $physical] physical cell types left out"
