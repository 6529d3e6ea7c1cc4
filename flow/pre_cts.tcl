# Clock tree preparation

# Estimate clock wires on M5, where the tree runs
set_wire_rc -clock -layer M5

# Take the SRAMs off their clock nets before the tree is built. The tree
# builder would give them a tree of their own, which clocks them well ahead
# of the registers and costs hold buffers on every SRAM output. They are
# hung on the register tree afterwards by post_cts.tcl. For each SRAM, the
# registers on the same net are kept, so that the SRAM joins the leaf of
# its nearest one.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach clock_pin [$inst getITerms] {
    if {[[$clock_pin getMTerm] getName] ni {clk rclk wclk} || [$clock_pin getNet] eq "NULL"} {
      continue
    }

    # Note the flops on the same net, clock gates left out
    set net [$clock_pin getNet]
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]
          && [$iterm getIoType] eq "INPUT"} {
        lappend registers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    lappend ::macro_clocks [list [$inst getName] [[$clock_pin getMTerm] getName] [$net getName] $registers]
    $clock_pin disconnect
  }
}
puts "pre_cts: [llength $::macro_clocks] macro clock pins taken off their nets"
