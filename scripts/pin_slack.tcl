# Worst setup and hold slack through every data pin of the partition
# copies, one line a pin: instance/pin direction setup hold (ps, or
# "none" where no constrained path passes). In a session on the
# partitions' timing views, a path into a copy ends at its input pin, so
# inputs are reached with -to there; in a flat session every pin is
# passed through.

proc write_pin_slack {file partitions on_views} {
  set out [open $file w]
  set count 0
  dict for {instance module} $partitions {
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[regexp {/(core_clk|fabric_clk|VDD|VSS)$} $name]} {
        continue
      }
      if {$direction ni {input output}} {
        puts "FAIL pin slack: $name has direction '$direction'"
        close $out
        exit 1
      }
      set where [expr {$on_views && $direction eq "input" ? "-to" : "-through"}]
      set slacks {}
      foreach delay {max min} {
        set paths [find_timing_paths $where $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      }
      puts $out "$name $direction [join $slacks { }]"
      incr count
    }
  }
  close $out
  return $count
}
