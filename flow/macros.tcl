# Top macro placement

source $::env(FLOW_SCRIPTS)/macro_common.tcl

switch $::env(DESIGN_NAME) {
  rce_top {
    # Partitions in the middle band: clusters 0 and 2 west, the hash in the
    # middle, clusters 1 and 3 east and mirrored about the y axis, so that
    # every probe port faces the hash across one channel. Each origin is
    # put where the partition's M4 and M5 pins fall on the top's tracks
    # (pitch 0.048 um, offset 0.012 um) and the rows stay on their grid.
    set track 0.048
    set channel 12.0
    set south_strip 27.0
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
    # The M4 pins need the lower origins on the track pitch too
    set low_y [on_track [expr {$core_y0 + $south_strip}] 0.0]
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

    # The channels get no placement blockage. All top logic has a region,
    # so only buffers and free cells reach a channel, and the detailed
    # placer moves a cell out of even a soft blockage, which sent channel
    # buffers to the side margins, 200 um from their nets.
    set north_y [expr {$low_y + $hash_height}]

    # Regions of the top's own units. Repair puts no buffer inside a region
    # that its cell is not a member of, so the regions leave lanes for
    # buffers: 5 um along the bottom of the north strip, over the
    # partitions' pins, 5 um along the top of the south strip, and 3 um
    # between neighbours.
    set lane 5.0
    set gap 1.5
    set north_bottom [expr {$north_y + 1.0 + $lane}]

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
        # Match the name without the escapes of its bus brackets
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
          if {[string match $pattern $inst_name]} {
            $group addInst $inst
            incr count
            break
          }
        }
      }
      puts "macros: region $name holds $count cells"
    }

    # North strip: the fetch unit and the core copy of the configuration
    # above the hash, under the read port's pins, with the ray generator to
    # the west and the writer to the east. The fill, ray and configuration
    # buses then fan out to both cluster columns from the middle, and each
    # unit fills the whole height of the strip. The reset and drain copies
    # of each unit stand in its region. The ray generator and the writer
    # get 100 um each, because wider units leave narrower link regions,
    # whose buses to clusters 2 and 3 then run along the middle channels
    # instead of dropping over clusters 0 and 1.
    set fetch_x0 [expr {$hash_x - 4.0}]
    set fetch_x1 [expr {$hash_x + $hash_width + 4.0}]
    set raygen_x0 [expr {$fetch_x0 - 100.0}]
    set writer_x1 [expr {$fetch_x1 + 100.0}]
    add_region $block fetch [list [expr {$fetch_x0 + $gap}] $north_bottom [expr {$fetch_x1 - $gap}] $core_y1] \
      {u_fetch.* u_control.config_copy* fetch_*}
    add_region $block raygen [list [expr {$raygen_x0 + $gap}] $north_bottom [expr {$fetch_x0 - $gap}] $core_y1] \
      {u_raygen.* raygen_*}
    add_region $block writer [list [expr {$fetch_x1 + $gap}] $north_bottom [expr {$writer_x1 - $gap}] $core_y1] \
      {u_writer.* writer_*}

    # The link registers of each cluster, which copy the north-edge buses
    # once more, stand in the north strip over the outer part of their
    # cluster column, between the units and the cluster's pins. Those of
    # clusters 2 and 3 drop to their pins on M7 over clusters 0 and 1. A
    # register joins by name, or by a pin of the cluster at most one cell
    # from its data input or output.
    foreach {name x0 x1 clusters} [list \
        link_west $west_x $raygen_x0 {0 2} \
        link_east $writer_x1 [expr {$east_x + $cluster_width}] {1 3}] {
      set patterns {}
      foreach cluster $clusters {
        lappend patterns "g_link\\\[$cluster\\\].*"
      }
      add_region $block $name [list [expr {$x0 + $gap}] $north_bottom [expr {$x1 - $gap}] $core_y1] $patterns
      set group [$block findGroup $name]
      set count 0
      foreach cluster $clusters {
        foreach pin [[$block findInst u_cluster$cluster] getITerms] {
          set net [$pin getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          # Registers on the pin's net, or one cell away, such as an output
          # inverter or the gate of a synchronous reset
          set nets [list $net]
          foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$master getType] eq "CORE" && ![$master isSequential]} {
              foreach next [[$other getInst] getITerms] {
                if {[$next getNet] ne "NULL" && [$next getNet] ne $net && [[$next getNet] getSigType] eq "SIGNAL"} {
                  lappend nets [$next getNet]
                }
              }
            }
          }
          foreach candidate $nets {
            foreach other [$candidate getITerms] {
              set inst [$other getInst]
              if {[$inst getGroup] eq "NULL" && [[$inst getMaster] isSequential]
                  && [[$other getMTerm] getName] in {D Q QN} && ![string match u_* [$inst getName]]} {
                $group addInst $inst
                incr count
              }
            }
          }
        }
      }
      puts "macros: region $name takes $count registers by their cluster pins"
    }

    # South strip: control and resets in the middle, over the AHB pins and
    # the clock, and the keyframe stages at its two ends, next to their pins
    set south_top [expr {$low_y - 1.0 - $lane}]
    set middle [expr {($core_x0 + $core_x1) / 2}]
    # The later half of the configuration fields (the last four rotation
    # entries, the origin, the depths and the truncation) stands east of
    # the hash, so that the 437 bits of held data climb to the north strip
    # through both vertical channels rather than through the west one,
    # under the AHB pins, alone.
    set fields_x0 [expr {$hash_x + $hash_width + $gap}]
    add_region $block fields [list $fields_x0 $core_y0 [expr {$middle + 100.0}] $south_top] \
      {{u_control.g_field\[1[3-9]\]*} {u_control.g_field\[2[0-3]\]*}}
    add_region $block south [list [expr {$middle - 100.0}] $core_y0 [expr {$fields_x0 - $gap}] $south_top] \
      {u_control.* u_reset.* control_*}
    add_region $block keyframe_in [list $core_x0 $core_y0 [expr {$west_x + 20.0}] $south_top] {u_keyframe.stage1*}
    add_region $block keyframe_out [list [expr {$east_x + $cluster_width - 20.0}] $core_y0 $core_x1 $south_top] {u_keyframe.stage2*}

    # East margin: the insert queue and its reset synchronizer beside the
    # insert pins, at the east end of the channel between clusters 1 and 3.
    # In the channel beside the hash the queue crowded out the wires that
    # climb past the hash to the north strip.
    set east_edge [expr {$east_x + $cluster_width}]
    set channel_y [expr {($low_y + $cluster_height + $high_y) / 2}]
    add_region $block insert [list [expr {$east_edge + $gap}] [expr {$channel_y - 15.0}] $core_x1 [expr {$channel_y + 15.0}]] \
      {insert_* u_insert_pin.*}

    # Each register of the configuration copy moves to the north-strip
    # region of most of its loads. Its fields feed the ray generator, the
    # fetch unit, the writer and the cluster links, and from one region the
    # ray generator's fields missed setup by the wire across the fetch
    # region. Loads behind an inverter or buffer at the top count too.
    set north_regions {raygen fetch writer link_west link_east}
    set copies 0
    foreach inst [$block getInsts] {
      if {![string match {u_control.config_copy*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set votes [dict create]
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
          continue
        }
        set nets [list [$pin getNet]]
        for {set depth 0} {$depth < 2 && [llength $nets]} {incr depth} {
          set next {}
          foreach net $nets {
            foreach load [$net getITerms] {
              set load_inst [$load getInst]
              if {$load_inst eq $inst || ![$load isInputSignal]} {
                continue
              }
              set group [$load_inst getGroup]
              if {$group ne "NULL" && [$group getName] in $north_regions} {
                dict incr votes [$group getName]
              } elseif {$group eq "NULL" && [llength [$load_inst getITerms]] <= 4} {
                foreach output [$load_inst getITerms] {
                  if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                  }
                }
              }
            }
          }
          set nets $next
        }
      }
      if {![dict size $votes]} {
        continue
      }
      lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] region
      if {$region ne [[$inst getGroup] getName]} {
        [$inst getGroup] removeInst $inst
        [$block findGroup $region] addInst $inst
        incr copies
      }
    }
    puts "macros: $copies configuration copy registers join the region of their loads"

    # A clock gate that synthesis left at the top joins the region of more
    # than half of the registers that it clocks. A gate that its name put in
    # a unit's region moves to the region that holds most of them, so that
    # its branch starts beside them.
    set gates 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set votes [dict create]
      set loads 0
      foreach pin [$inst getITerms] {
        if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$pin getNet] getITerms] {
          if {[$sink getInst] eq $inst} {
            continue
          }
          incr loads
          if {[[$sink getInst] getGroup] ne "NULL"} {
            dict incr votes [[[$sink getInst] getGroup] getName]
          }
        }
      }
      if {![dict size $votes]} {
        continue
      }
      lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] group count
      set current [$inst getGroup]
      if {($current eq "NULL" && 2 * $count > $loads) || ($current ne "NULL" && [$current getName] ne $group)} {
        if {$current ne "NULL"} {
          $current removeInst $inst
        }
        [$block findGroup $group] addInst $inst
        incr gates
      }
    }
    puts "macros: $gates clock gates move to the region of their registers"

    # Synthesis leaves the output inverters of the units' flops and the
    # glue between units at the top, outside every region. Left free, such
    # a cell lands at the centre of its loads, which for a bus to all four
    # clusters is a channel in the middle of the die. A cell joins the
    # region that drives more than half of its inputs, over passes for
    # chains. Inputs from ports and partitions vote for no region, so the
    # glue of the insert port stays free.
    set joined 1
    while {$joined} {
      set joined 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        set votes [dict create]
        set inputs 0
        foreach pin [$inst getITerms] {
          if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
            continue
          }
          incr inputs
          foreach source [[$pin getNet] getITerms] {
            if {[$source isOutputSignal] && [[$source getInst] getGroup] ne "NULL"} {
              dict incr votes [[[$source getInst] getGroup] getName]
            }
          }
        }
        if {![dict size $votes]} {
          continue
        }
        lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] group count
        if {2 * $count > $inputs} {
          [$block findGroup $group] addInst $inst
          incr joined
        }
      }
      puts "macros: $joined top cells join their driver's region"
    }
  }

  default {
    puts "macros: no placement rule for $::env(DESIGN_NAME)"
  }
}
