# Clock latency inside a partition

# Read the latency from a partition's timing view at the slew of its
# clock pin. The view gives it as max_clock_tree_path, a table over the
# input slew.
proc view_latency {path pin_name slew} {
  set text [read [set handle [open $path]]]
  close $handle
  set start [string first "pin(\"$pin_name\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} {
    error "clock report: no max_clock_tree_path for $pin_name in $path"
  }
  if {![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "clock report: no table for $pin_name in $path"
  }
  if {![regexp "lu_table_template\\(\\s*$template\\s*\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> index]} {
    error "clock report: no template $template in $path"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}
