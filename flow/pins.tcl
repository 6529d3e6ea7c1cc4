# Pin sides

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Port names that match a pattern, bus bits included
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Put a group of ports on one stretch of an edge, given as shares of its length
proc pins_on {edge from to patterns} {
  upvar width width height height
  set length [expr {$edge in {top bottom} ? $width : $height}]
  set names [ports_like $patterns]
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  set begin [format %.2f [expr {$from * $length}]]
  set end [format %.2f [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  puts "pins: [llength $names] ports on $edge $begin-$end"
}

# Probe buses are placed pin by pin, so that the cluster's and the hash's
# pins of one bit face each other across the channel at the same height.
# The bus starts 60 um above the cluster's bottom edge and keeps four M4
# tracks between bits. In the hash, the clusters of the upper row sit one
# cluster height and one 11.88 um channel higher.
set probe_base 60.012
set probe_pitch 0.192
set cluster_stride [expr {165.24 + 11.88}]
set probe_order {req_valid req_key req_tag credit rsp_valid rsp_tag rsp_hit rsp_pointer}

proc probe_bus {prefix edge base} {
  upvar probe_pitch pitch probe_order order width width
  set x [expr {$edge eq "left" ? 0.0 : $width}]
  set y $base
  foreach field $order {
    set names [lsort -dictionary [ports_like [list ${prefix}$field ${prefix}$field\\\[*]]]
    foreach name $names {
      place_pin -pin_name $name -layer M4 -location [list $x [format %.3f $y]] -force_to_die_boundary
      set y [expr {$y + $pitch}]
    }
  }
  puts [format "pins: %s bus on %s from %.3f to %.3f" $prefix $edge $base $y]
}

switch $::env(DESIGN_NAME) {
  rce_hash {
    # Probe ports face the clusters, cluster 0 and 2 to the west, 1 and 3 to
    # the east, each at the height of its cluster. Inserts come in along the
    # east channel, and clock, reset and test from the south.
    probe_bus probe0_ left [expr {$probe_base + $cluster_stride}]
    probe_bus probe2_ left $probe_base
    probe_bus probe1_ right [expr {$probe_base + $cluster_stride}]
    probe_bus probe3_ right $probe_base
    set channel_low [expr {165.24 / $height}]
    set channel_high [expr {$cluster_stride / $height}]
    pins_on right $channel_low $channel_high {insert_*}
    pins_on bottom 0.30 0.70 {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
  }

  rce_cluster {
    # Probe ports and the clock face the hash on the east edge. Reset, test
    # and scan ports go to the outer (west) edge, where the die margin leads
    # them to the south strip. Rays, results, fetches, fill beats and
    # configuration come from the north strip across the north edge.
    probe_bus probe_ right $probe_base
    pins_on right 0.74 0.80 {core_clk}
    pins_on left 0.05 0.60 {core_rst_n test_mode scan_en scan_in* scan_out*}
    pins_on top 0.02 0.98 {cfg_* ray_* result_* fetch_* fill_* perf_*}
  }

  rce_top {
    # AXI to the NoC on the north edge above the fetch unit and the output
    # writer, which sit in the middle of the north strip, the insert port into the east
    # channel at the hash's height, the keyframe stream low on the west and
    # east edges beside its stages, control, clocks and test on the south
    # edge with the core clock in the middle
    pins_on top 0.39 0.50 {fetch_axi_*}
    pins_on top 0.51 0.77 {out_axi_*}
    pins_on right 0.478 0.504 {insert_*}
    pins_on left 0.01 0.30 {keyframe_in_*}
    pins_on right 0.01 0.30 {keyframe_out_*}
    pins_on bottom 0.49 0.51 {core_clk}
    pins_on bottom 0.28 0.47 {ahb_* irq fabric_clk fabric_rst_n}
    pins_on bottom 0.52 0.56 {core_rst_n test_mode scan_en}

    # Scan chains by partition, in the order of the chain map: 20 chains for
    # each cluster, 8 for the hash, then the top's own. Each partition's
    # chains leave the south edge below it.
    set cluster_chains 20
    set hash_chains 8
    set chains [llength [ports_like {scan_in*}]]
    set spans {{0.02 0.14} {0.86 0.98} {0.15 0.27} {0.73 0.85}}
    for {set cluster 0} {$cluster < 4} {incr cluster} {
      set bits {}
      for {set chain 0} {$chain < $cluster_chains} {incr chain} {
        set bit [expr {$cluster * $cluster_chains + $chain}]
        lappend bits "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
      }
      pins_on bottom {*}[lindex $spans $cluster] $bits
    }
    set bits {}
    for {set bit [expr {4 * $cluster_chains}]} {$bit < $chains} {incr bit} {
      lappend bits "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
    }
    pins_on bottom 0.57 0.72 $bits
  }

  default {
    puts "pins: no side rule for $::env(DESIGN_NAME)"
  }
}
