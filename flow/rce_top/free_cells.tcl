# Cells outside the regions

# Global placement leaves the few cells outside every region near the
# middle of the die, where its first placement starts them, because
# nothing pushes them out at their low density. Port buffers therefore go
# to their ports, and every other free cell to the middle of the pins
# that it connects. Detailed placement legalizes them afterwards.
set block [ord::get_db_block]
set core [$block getCoreArea]

# Clamp a point into the core, a little inside its edge
proc inside_core {core x y} {
  set margin 1000
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Move port buffers to their ports
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$inst getGroup] eq "NULL" && [string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
      $inst setLocation {*}[inside_core $core $port_x $port_y]
      dict set port_buffers [$inst getName] 1
    }
  }
}
puts "free cells: [dict size $port_buffers] port buffers moved to their ports"

# Move the other free cells to the middle of their pins, over a few passes
# so that short chains settle. Scan inputs are left out: a chain stitched
# from a south-strip flop to one in a channel would otherwise draw that
# flop's functional loads after it.
set scan_pins {SI SE}
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    if {[dict exists $port_buffers [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$pin getMTerm] getName] in $scan_pins} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [[$other getMTerm] getName] in $scan_pins} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {!$found} {
          set box [[$other getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation {*}[inside_core $core [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      incr moved
    }
  }
  puts "free cells: pass $pass moves $moved cells to the middle of their pins"
}

# Join the regions that the moved cells now stand in
source [file join [file dirname [info script]] join_regions.tcl]
