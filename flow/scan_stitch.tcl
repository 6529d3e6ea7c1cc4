# Scan chain stitching by location

set block [ord::get_db_block]
set max_length $::env(SCAN_CHAIN_MAX)
set fabric_chains [expr {[info exists ::env(SCAN_FABRIC_CHAINS)] ? $::env(SCAN_FABRIC_CHAINS) : 0}]

# Trace a clock pin back through gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc bus_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# Free scan ports: inputs that drive nothing, and outputs whose driver
# reads a constant. Ports wired to a partition's chains are not free.
proc free_scan_ports {block prefix} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string first "${prefix}\[" [$bterm getName]] != 0} {
      continue
    }
    set net [$bterm getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$prefix eq "scan_in"} {
      if {$loads == 0} {
        lappend found [list [bus_index [$bterm getName]] $bterm]
      }
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      lappend found [list [bus_index [$bterm getName]] $bterm]
    } elseif {[regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      set tied [string match TIE* [[$driver getMaster] getName]]
      if {!$tied && $source ne "NULL"} {
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {$tied} {
        lappend found [list [bus_index [$bterm getName]] $bterm]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan_stitch: no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
}
dict for {root insts} $domains {
  puts "scan_stitch: [llength $insts] scan flops on $root"
}

# Give each domain its chains: the fabric domain takes the last free
# ports, the core domain all others
set inputs [free_scan_ports $block scan_in]
set outputs [free_scan_ports $block scan_out]
if {[llength $inputs] != [llength $outputs]} {
  error "scan_stitch: [llength $inputs] free scan inputs against [llength $outputs] free scan outputs"
}
set core_count [expr {[llength $inputs] - $fabric_chains}]
set plan [list core_clk 0 $core_count]
if {$fabric_chains > 0} {
  lappend plan fabric_clk $core_count $fabric_chains
}
foreach root [dict keys $domains] {
  if {$root ni {core_clk fabric_clk} || ($root eq "fabric_clk" && $fabric_chains == 0)} {
    error "scan_stitch: flops on $root have no chain"
  }
}

# Cut the domain into vertical stripes of equal count, one chain each, and
# run every chain up and down its stripe
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Keep the flops behind each clock gate together on the chain, placed where
# their mean height falls among the other flops. Gated flops are clocked
# later than their ungated neighbours, so a chain that alternates between
# them needs a hold buffer at almost every link in shift.
proc gate_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc gate_order {stripe order} {
  set items {}
  set groups [dict create]
  foreach entry $stripe {
    lassign $entry inst x y
    set key [gate_key $inst]
    if {$key eq ""} {
      lappend items [list $y [list $inst]]
    } else {
      dict lappend groups $key [list $inst $y]
    }
  }
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend items [list [expr {$sum / [llength $members]}] [lmap member $members {lindex $member 0}]]
  }
  set ordered {}
  foreach item [lsort -integer $order -index 0 $items] {
    lappend ordered {*}[lindex $item 1]
  }
  puts "scan_stitch: [dict size $groups] clock gate groups kept together"
  return $ordered
}

set total 0
foreach {root first count} $plan {
  if {![dict exists $domains $root]} {
    continue
  }
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $root] {
    list $inst {*}[location $inst]
  }]]
  set size [llength $flops]
  if {$size > $count * $max_length} {
    error "scan_stitch: $size flops on $root need more than $count chains of $max_length"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $size / $count}]
    set end [expr {($chain + 1) * $size / $count - 1}]
    set stripe [lrange $flops $start $end]
    if {[llength $stripe] == 0} {
      error "scan_stitch: chain [expr {$first + $chain}] on $root gets no flops"
    }
    set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
    set stripe [lsort -integer $order -index 2 $stripe]
    if {[info exists ::env(SCAN_ORDER_BY_GATE)] && $::env(SCAN_ORDER_BY_GATE)} {
      set stripe [gate_order $stripe $order]
    } else {
      set stripe [lmap entry $stripe {lindex $entry 0}]
    }

    # Never end a chain on a synchronizer's first stage
    if {[string match "*stage1*" [[lindex $stripe end] getName]] && [llength $stripe] > 1} {
      set stripe [concat [lrange $stripe 0 end-2] [lindex $stripe end] [lindex $stripe end-1]]
    }

    # Stitch scan_in, QN to SI along the stripe, and the last QN to scan_out
    set scan_in [lindex $inputs [expr {$first + $chain}]]
    set previous [$scan_in getNet]
    foreach inst $stripe {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set scan_out [lindex $outputs [expr {$first + $chain}]]
    set out_net [$scan_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      $scan_out disconnect
      $scan_out connect $previous
    }
    puts "scan_stitch: [$scan_in getName] to [$scan_out getName], [llength $stripe] flops on $root"
    incr total [llength $stripe]
  }
}
puts "scan_stitch: $total flops on [llength $inputs] chains"

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
