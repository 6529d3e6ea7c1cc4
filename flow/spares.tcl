# Spare cells beside the hash index

set block [ord::get_db_block]
set db [ord::get_db]

# Index sites: the key registers that feed each index, and the registers
# that take the index bits. Synthesis merges the index into the units
# around it, so a site is found by these cones, not by the cells' names.
set sites {
  queue0 {^g_queue\[0\]\.u_queue\.arrived_key\[} {^g_queue\[0\]\.u_queue\.u_fifo\.g_item\[\d+\]\.stored\[(4[4-9]|5[0-4])\]}
  queue1 {^g_queue\[1\]\.u_queue\.arrived_key\[} {^g_queue\[1\]\.u_queue\.u_fifo\.g_item\[\d+\]\.stored\[(4[4-9]|5[0-4])\]}
  queue2 {^g_queue\[2\]\.u_queue\.arrived_key\[} {^g_queue\[2\]\.u_queue\.u_fifo\.g_item\[\d+\]\.stored\[(4[4-9]|5[0-4])\]}
  queue3 {^g_queue\[3\]\.u_queue\.arrived_key\[} {^g_queue\[3\]\.u_queue\.u_fifo\.g_item\[\d+\]\.stored\[(4[4-9]|5[0-4])\]}
  insert {^u_insert\.u_buffer\.g_item\[0\]\.stored\[} {^u_insert\.staged_item\[(6[2-9]|7[0-2])\]}
}

# Spares of each site: the ECO takes 11 XOR2, the rest is margin
set spares {XOR2x2 16 NAND2x1 4 INVx1 4 SDFHx1 2}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Collect the logic between the two register groups
proc index_cells {block source sink} {
  set forward {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp $source [plain_name $inst]]} {
      lappend pending $inst
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {[$load isInputSignal] && ![is_register $next] && ![dict exists $forward [$next getId]]} {
          dict set forward [$next getId] 1
          lappend pending $next
        }
      }
    }
  }

  set found {}
  set seen {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp $sink [plain_name $inst]]} {
      lappend pending $inst
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set next [$driver getInst]
        if {[$driver isOutputSignal] && ![is_register $next] && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend pending $next
          if {[dict exists $forward [$next getId]]} {
            lappend found $next
          }
        }
      }
    }
  }
  return $found
}

# Create one cell with every input on a tie cell of its own
proc tied_cell {block master tie name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set tie_inst [odb::dbInst_create $block $tie ${name}_tie]
  $tie_inst setLocation [expr {$x + [$master getWidth]}] $y
  $tie_inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_low]
  [$tie_inst findITerm L] connect $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  return $inst
}

set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {3 * $micron}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set total 0
foreach {site source sink} $sites {
  set cells [index_cells $block $source $sink]
  if {[llength $cells] == 0} {
    error "spares: no index logic found for $site"
  }

  # Find the centre and threshold flavour of the index logic
  set sum_x 0
  set sum_y 0
  set flavours {R 0 L 0}
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set center_x [expr {$sum_x / [llength $cells]}]
  set center_y [expr {$sum_y / [llength $cells]}]
  set flavour [expr {[dict get $flavours L] > [dict get $flavours R] ? "L" : "R"}]
  set tie [$db findMaster TIELOx1_ASAP7_75t_$flavour]

  # Lay the spares out in rows of four pairs around the centre. Detailed
  # placement legalizes them.
  set column 0
  set row 0
  set x_start [expr {max([$core xMin], $center_x - 2 * $pitch)}]
  set y_start [expr {max([$core yMin], $center_y - 3 * $row_height)}]
  foreach {cell count} $spares {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    for {set number 0} {$number < $count} {incr number} {
      set x [expr {min($x_start + $column * $pitch, [$core xMax] - $pitch)}]
      set y [expr {min($y_start + $row * $row_height, [$core yMax] - $row_height)}]
      set name "spare_${site}_[string tolower [regsub {x\d+$} $cell ""]]_$number"
      set inst [tied_cell $block $master $tie $name $x $y]

      # Keep repair away from the gates and their ties. A dont_touch flop
      # stops the tree builder, and its tied clock keeps it off the tree.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
        [$block findInst ${name}_tie] setDoNotTouch 1
      }
      incr total
      incr column
      if {$column == 4} {
        set column 0
        incr row
      }
    }
  }
  puts "spares: $site has [llength $cells] index cells ($flavour), spares at\
    [format %.2f [expr {double($center_x) / $micron}]] [format %.2f [expr {double($center_y) / $micron}]] um"
}
puts "spares: $total spare cells, every input tied low"
