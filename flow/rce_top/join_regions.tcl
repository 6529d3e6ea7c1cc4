# Free cells into the regions they stand in

# Detailed placement keeps every cell that is not a member out of a region,
# and buffers from repair join none. A buffer put inside a unit's region
# would therefore be moved out of it, far from its net. Each free cell
# whose origin lies in a region joins that region's group.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$block findGroup [$region getName]] addInst $inst
        incr joined
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} {
      break
    }
  }
}
puts "join regions: $joined free cells join the region they stand in"
