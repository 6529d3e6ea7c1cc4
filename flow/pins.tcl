# Top pin sides

source $::env(FLOW_SCRIPTS)/pin_common.tcl

switch $::env(DESIGN_NAME) {
  rce_top {
    # AXI to the NoC on the north edge, the read port over the fetch unit in
    # the middle and the write port over the writer east of it. The insert
    # port enters the east channel between clusters 1 and 3 at the height of
    # the hash's insert pins. The keyframe stream enters and leaves low on
    # the west and east edges beside its stages. Control, clocks and test
    # are on the south edge with the core clock in the middle.
    pins_on top 0.445 0.555 {fetch_axi_*}
    pins_on top 0.565 0.72 {out_axi_*}
    pins_on right 0.456 0.481 {insert_*}
    pins_on left 0.005 0.12 {keyframe_in_*}
    pins_on right 0.005 0.12 {keyframe_out_*}
    pins_on bottom 0.49 0.51 {core_clk}
    pins_on bottom 0.33 0.48 {ahb_* irq fabric_clk fabric_rst_n}
    pins_on bottom 0.52 0.55 {core_rst_n test_mode scan_en}

    # Scan chains by partition, in the order of the chain map: 20 chains for
    # each cluster, 8 for the hash, then the top's own. A cluster's scan
    # pins are on its outer edge, so its chains leave the south edge under
    # the side margin next to it.
    set cluster_chains 20
    set hash_chains 8
    set chains [llength [ports_like {scan_in*}]]
    set spans {{0.005 0.035} {0.965 0.995} {0.04 0.07} {0.93 0.96}}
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
    pins_on bottom 0.56 0.72 $bits
  }

  default {
    puts "pins: no side rule for $::env(DESIGN_NAME)"
  }
}
