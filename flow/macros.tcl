# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 0.27
set site_width 0.054

# Macro instances of one master, in name order (pipeline, then bank)
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

proc place_locked {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts "macros: [$inst getName] at $x $y $orientation"
}

switch $::env(DESIGN_NAME) {
  rce_hash {
    # Two columns of four banks, back to back in the middle of the core.
    # The west column faces west (R0), the east column faces east (MY).
    set banks [macros_of fakeram_256x128]
    set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
    set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
    set middle [snap [expr {($core_x0 + $core_x1) / 2}] $site_width]
    set bottom [snap [expr {($core_y0 + $core_y1 - 4 * $bank_height) / 2}] $row_height]
    foreach bank $banks column {0 0 0 0 1 1 1 1} row {0 1 2 3 0 1 2 3} {
      set y [format %.3f [expr {$bottom + $row * $bank_height}]]
      if {$column == 0} {
        place_locked $bank [format %.3f [expr {$middle - $bank_width}]] $y R0
      } else {
        place_locked $bank $middle $y MY
      }
    }
  }

  rce_cluster {
    # Eight banks in one row along the south edge, in back-to-back pairs
    # whose pins face the logic channels between the pairs. Banks 0 to 3
    # serve pipeline 0 (west), 4 to 7 pipeline 1 (east).
    set banks [macros_of fakeram_256x128]
    set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
    set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
    set pairs [expr {[llength $banks] / 2}]
    set channel [expr {($core_x1 - $core_x0 - 2 * $pairs * $bank_width) / $pairs}]
    set bottom [snap [expr {$core_y0 + 1.08}] $row_height]
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set left [snap [expr {$core_x0 + $channel / 2 + $pair * (2 * $bank_width + $channel)}] $site_width]
      place_locked [lindex $banks [expr {2 * $pair}]] $left $bottom R0
      place_locked [lindex $banks [expr {2 * $pair + 1}]] [format %.3f [expr {$left + $bank_width}]] $bottom MY
    }

    # Three ray-state files per pipeline in a row above its banks, facing west
    set files [macros_of fakeregfile_32x46]
    set file_width [ord::dbu_to_microns [[[lindex $files 0] getMaster] getWidth]]
    set file_y [snap [expr {$bottom + $bank_height + 6.0}] $row_height]
    set half [expr {($core_x1 - $core_x0) / 2}]
    set per_pipe [expr {[llength $files] / 2}]
    set index 0
    foreach file $files {
      set pipe [expr {$index / $per_pipe}]
      set slot [expr {$index % $per_pipe}]
      set step [expr {$half / $per_pipe}]
      set x [snap [expr {$core_x0 + $pipe * $half + ($slot + 0.5) * $step - $file_width / 2}] $site_width]
      place_locked $file $x $file_y R0
      incr index
    }
  }

  rce_top {
    # Partitions in the middle band: clusters 0 and 2 west, the hash in the
    # middle, clusters 1 and 3 east and mirrored about the y axis, so that
    # every probe port faces the hash across one channel. Each origin is
    # put where the partition's M4 and M5 pins fall on the top's tracks
    # (pitch 0.048 um, offset 0.012 um) and the rows stay on their grid.
    set track 0.048
    set channel 12.0
    set south_strip 19.44
    set cluster [lindex [macros_of rce_cluster] 0]
    set hash [lindex [macros_of rce_hash] 0]
    set cluster_width [ord::dbu_to_microns [[$cluster getMaster] getWidth]]
    set cluster_height [ord::dbu_to_microns [[$cluster getMaster] getHeight]]
    set hash_width [ord::dbu_to_microns [[$hash getMaster] getWidth]]
    set hash_height [ord::dbu_to_microns [[$hash getMaster] getHeight]]
    set band [expr {2 * $cluster_width + $hash_width + 2 * $channel}]

    # Largest origin at or below a value that sits at an offset from the track grid
    proc on_track {value offset} {
      set track 0.048
      return [format %.3f [expr {floor(($value - $offset) / $track + 1e-6) * $track + $offset}]]
    }

    set west_x [on_track [expr {$core_x0 + ($core_x1 - $core_x0 - $band) / 2}] 0.0]
    set hash_x [on_track [expr {$west_x + $cluster_width + $channel}] 0.0]
    set mirror_offset [expr {fmod(fmod(0.024 - $cluster_width, $track) + $track, $track)}]
    set east_x [on_track [expr {$hash_x + $hash_width + $channel}] $mirror_offset]
    set low_y [format %.3f [expr {$core_y0 + $south_strip}]]
    set high_y [format %.3f [expr {$low_y + $hash_height - $cluster_height}]]

    foreach {name x y orientation} [list \
        u_cluster0 $west_x $high_y R0 \
        u_cluster1 $east_x $high_y MY \
        u_cluster2 $west_x $low_y R0 \
        u_cluster3 $east_x $low_y MY \
        u_hash $hash_x $low_y R0] {
      place_locked [$block findInst $name] $x $y $orientation
    }
    puts [format "macros: channels %.3f and %.3f um wide, %.3f um between the clusters" \
      [expr {$hash_x - $west_x - $cluster_width}] [expr {$east_x - $hash_x - $hash_width}] \
      [expr {$high_y - $low_y - $cluster_height}]]

    # Keep logic out of the channels between partitions. The blockages are
    # soft, so repair can still put buffers there.
    proc soft_blockage {block x0 y0 x1 y1} {
      set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
      $blockage setSoft
    }
    set top_y [expr {$low_y + $hash_height}]
    soft_blockage $block [expr {$west_x + $cluster_width}] $low_y $hash_x $top_y
    soft_blockage $block [expr {$hash_x + $hash_width}] $low_y $east_x $top_y
    soft_blockage $block $west_x [expr {$low_y + $cluster_height}] [expr {$west_x + $cluster_width}] $high_y
    soft_blockage $block $east_x [expr {$low_y + $cluster_height}] [expr {$east_x + $cluster_width}] $high_y

    # Regions of the top's own units, each at about half density: ray
    # generator with the core copy of the configuration, fetch and writer
    # side by side in the north strip, the last two under their AXI pins,
    # control and resets in the south strip, and the keyframe
    # stages at its two ends, next to their pins
    set north_y [expr {$low_y + $hash_height}]
    proc add_region {block name box patterns} {
      set region [odb::dbRegion_create $block $name]
      $region setRegionType INCLUSIVE
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
      set group [odb::dbGroup_create $region $name]
      set count 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} {
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
            break
          }
        }
      }
      puts "macros: region $name holds $count cells"
    }
    set raygen_x [expr {$west_x + 183.0}]
    set fetch_x [expr {$raygen_x + 65.0}]
    set writer_x [expr {$fetch_x + 150.0}]
    add_region $block raygen [list $west_x $north_y $raygen_x $core_y1] {u_raygen.* u_control.config_copy*}
    add_region $block fetch [list $raygen_x $north_y $fetch_x $core_y1] {u_fetch.*}
    add_region $block writer [list $fetch_x $north_y $writer_x $core_y1] {u_writer.*}
    add_region $block south [list $core_x0 $core_y0 $core_x1 $low_y] {u_control.* u_reset.*}
    add_region $block keyframe_in [list $core_x0 $core_y0 [expr {$west_x + 40.0}] $low_y] {u_keyframe.stage1*}
    add_region $block keyframe_out [list [expr {$east_x + $cluster_width - 40.0}] $core_y0 $core_x1 $low_y] {u_keyframe.stage2*}
  }

  default {
    puts "macros: no placement rule for $::env(DESIGN_NAME)"
  }
}
