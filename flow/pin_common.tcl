# Pin placement helpers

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

