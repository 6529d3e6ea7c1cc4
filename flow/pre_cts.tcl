# Clock tree preparation

# Estimate clock wires on M5, where the tree runs
set_wire_rc -clock -layer M5

# Take the SRAMs off their clock nets before the tree is built. The tree
# builder would give them a tree of their own, which clocks them well ahead
# of the registers and costs hold buffers on every SRAM output. They are
# hung on the register tree afterwards by post_cts.tcl. For each SRAM, the
# registers on the same net are kept, so that the SRAM joins the leaf of
# its nearest one. A macro behind a clock gate of its own keeps its gate,
# and the gate is taken off the net in its place.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach macro_pin [$inst getITerms] {
    if {[[$macro_pin getMTerm] getName] ni {clk rclk wclk} || [$macro_pin getNet] eq "NULL"} {
      continue
    }
    set clock_pin $macro_pin

    # Take a gated macro's clock gate off its net instead, and keep the
    # macro on the gate's output
    set net [$clock_pin getNet]
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate ne ""} {
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
    }

    # Note the flops on the same net, clock gates left out
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]
          && [$iterm getIoType] eq "INPUT"} {
        lappend registers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    set gate_name [expr {$gate eq "" ? "" : [$gate getName]}]
    lappend ::macro_clocks [list [$inst getName] [[$macro_pin getMTerm] getName] [$net getName] $registers $gate_name]
    $clock_pin disconnect
  }
}
puts "pre_cts: [llength $::macro_clocks] macro clock pins or their gates taken off their nets"
