# Port slice floorplan

source $flow_dir/tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [design_areas] standard_cell_area macro_area

# Find the memories by master, ordered by port and index in their names
proc memories_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set numbers [regexp -all -inline {\d+} [$inst getName]]
      lappend found [list "[join [lmap n $numbers {format %04d $n}] .] [$inst getName]" [$inst getName]]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}
set banks [memories_of fakeram_256x128]
set links [memories_of fakeregfile_64x64]
set descriptors [memories_of fakeregfile_32x46]
if {[llength $banks] != 8 || [llength $links] != 2 || [llength $descriptors] != 4} {
  error "floorplan: expected 8 banks, 2 link and 4 descriptor RAMs, found [llength $banks], [llength $links], [llength $descriptors]"
}

# Read the memory sizes from their masters
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set link_master [[ord::get_db] findMaster fakeregfile_64x64]
set descriptor_master [[ord::get_db] findMaster fakeregfile_32x46]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set link_width [expr {[$link_master getWidth] / double($dbu)}]
set link_height [expr {[$link_master getHeight] / double($dbu)}]
set descriptor_width [expr {[$descriptor_master getWidth] / double($dbu)}]
set descriptor_height [expr {[$descriptor_master getHeight] / double($dbu)}]

# Size the slice. The bank row of four mirrored pairs sets the width, and the
# street must hold the field of facing pins with the controls above it and
# some headroom for the wires that fan out of the field. The utilization
# target gives the height only where it asks for more. The height is a
# multiple of 2.16 um, so that a copy mirrored north to south keeps its M2
# and M4 pins on the top's tracks.
set site_width 0.054
set pair_pitch [round_up [expr {2 * $bank_width + $bank_channel}] [expr {2 * $site_width}]]
set core_width [expr {4 * $pair_pitch}]
set height_for_target [expr {($macro_area + $standard_cell_area / $utilization_target) / $core_width}]
set street_least [expr {$facing_field_bottom + $facing_field_height + 0.5 + $control_field_height + $street_headroom}]
set height_for_street [expr {$bank_height + $macro_gap + $street_least}]
set core_height [round_up [expr {max($height_for_target, $height_for_street)}] 2.16]
set core_area [expr {$core_width * $core_height}]
set street_height [expr {$core_height - $bank_height - $macro_gap}]
puts [format "floorplan: %.3f x %.2f um, bank channels %.3f um, street %.2f um" \
  $core_width $core_height [expr {$pair_pitch - 2 * $bank_width}] $street_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, %.2f um tall for %.0f%%, %.2f um for the street" \
  $standard_cell_area $macro_area $height_for_target [expr {100 * $utilization_target}] $height_for_street]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the banks upright in mirrored pairs along the north edge, pins facing
# the channel inside each pair. Port 0 takes pairs 0 and 1, port 1 pairs 2
# and 3, and each pair holds the port's banks that bank_pairs names.
set row_bottom [expr {$core_height - $bank_height}]
set pair 0
set pair_banks {}
foreach port {0 1} {
  foreach banks_of_pair $bank_pairs {
    lassign $banks_of_pair west east
    set pair_x [expr {$pair * $pair_pitch}]
    place_macro -macro_name [lindex $banks [expr {4 * $port + $west}]] -location [list $pair_x $row_bottom] -orientation MY -exact
    place_macro -macro_name [lindex $banks [expr {4 * $port + $east}]] \
      -location [list [expr {$pair_x + $pair_pitch - $bank_width}] $row_bottom] -orientation R0 -exact
    lappend pair_banks [list [lindex $banks [expr {4 * $port + $west}]] [lindex $banks [expr {4 * $port + $east}]]]
    incr pair
  }
}

# Stand the link and descriptor RAMs on the south edge, spread evenly over
# the middle of the street and away from both pin ends, so that no cut
# across the street meets more than one of them. Each faces its pins toward
# the middle, away from the crowded pin ends.
set small_memories [list [lindex $links 0] {*}[lrange $descriptors 0 3] [lindex $links 1]]
set spacing [expr {$core_width * (1.0 - 2 * $small_memory_margin) / ([llength $small_memories] - 1)}]
foreach memory $small_memories index {0 1 2 3 4 5} {
  set master [[$block findInst $memory] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set centre [expr {$core_width * $small_memory_margin + $index * $spacing}]
  set orientation [expr {$centre < $core_width / 2 ? "MY" : "R0"}]
  place_macro -macro_name $memory -location [list [expr {$centre - $width / 2}] 0] -orientation $orientation -exact
}

# Move each memory to the nearest origin that puts its pins on the tracks
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  lassign [on_track_origin $master $orientation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] x y
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep cells out of a band over each link RAM's top edge
# The RAM stands on the die edge and blocks the horizontal layers, so every
# route between its pins and the logic on its far side turns round its top
# corner. Without the band the global route asked for up to 142% of the
# tracks there and detailed routing left its violations in that corner.
if {[info exists link_memory_band]} {
  lassign $link_memory_band band_height band_margin band_pin_side
  foreach memory $links {
    set inst [$block findInst $memory]
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
      [expr {[$box xMin] - round($band_margin * $dbu)}] [$box yMax] \
      [expr {[$box xMax] + round($band_margin * $dbu)}] [expr {[$box yMax] + round($band_height * $dbu)}]]
    $blockage setSoft

    # Keep a strip beside the pin edge free too, for the routes into the pins
    if {[$inst getOrient] eq "MY"} {
      set strip [list [$box xMax] [expr {[$box xMax] + round($band_pin_side * $dbu)}]]
    } else {
      set strip [list [expr {[$box xMin] - round($band_pin_side * $dbu)}] [$box xMin]]
    }
    set blockage [odb::dbBlockage_create $block [lindex $strip 0] [$box yMin] [lindex $strip 1] [$box yMax]]
    $blockage setSoft
  }
}

# Collect the logic local to the given macros, by connectivity. The
# candidates are the macros' fan-in to one depth and their fan-out to
# another, with the fan-in of that fan-out. A candidate stays while all
# its outputs reach only cells taken, or, on the fan-out side, all its
# inputs come only from them, and the others are dropped until none is
# left to drop. What stays
# is the logic and the registers that feed the macros alone, loops such as
# a register's hold multiplexer included, and the logic fed by them alone,
# such as a select between two banks with its select register.
proc neighbours {insts direction} {
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
        continue
      }
      foreach other [$net getITerms] {
        set io [$other getIoType]
        if {($direction eq "in" && $io eq "OUTPUT") || ($direction eq "out" && $io eq "INPUT")} {
          if {![[[$other getInst] getMaster] isBlock]} {
            lappend found [$other getInst]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc local_logic {seeds fan_in_depth fan_out_depth} {
  array set taken {}
  foreach seed $seeds {
    set taken($seed) seed
  }
  foreach {direction depth} [list in $fan_in_depth out $fan_out_depth] {
    set frontier $seeds
    for {set level 0} {$level < $depth} {incr level} {
      set next {}
      foreach inst [neighbours $frontier $direction] {
        if {![info exists taken($inst)]} {
          set taken($inst) $direction
          lappend next $inst
        }
      }
      set frontier $next
      if {$direction eq "out"} {
        foreach inst [neighbours $frontier in] {
          if {![info exists taken($inst)]} {
            set taken($inst) out
          }
        }
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [array names taken] {
      if {$taken($inst) eq "seed"} {
        continue
      }
      set outputs_inside 1
      set inputs_inside [expr {$taken($inst) eq "out"}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set io [$iterm getIoType]
        if {$io eq "OUTPUT"} {
          if {[llength [$net getBTerms]]} {
            set outputs_inside 0
          }
          foreach load [$net getITerms] {
            if {$load ne $iterm && ![info exists taken([$load getInst])]} {
              set outputs_inside 0
              break
            }
          }
        } elseif {$io eq "INPUT"} {
          if {[llength [$net getBTerms]]} {
            set inputs_inside 0
          }
          foreach driver [$net getITerms] {
            if {[$driver getIoType] eq "OUTPUT" && ![info exists taken([$driver getInst])]} {
              set inputs_inside 0
            }
          }
        }
      }
      if {!$outputs_inside && !$inputs_inside} {
        unset taken($inst)
        set changed 1
      }
    }
  }
  set cells {}
  foreach inst [array names taken] {
    if {$taken($inst) ne "seed"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Keep in each bank channel the logic local to its two banks, to the depths
# of the settings: with no fan-out, the hold registers, their clock gates
# and the write multiplexers. Their nets then stay in the channel or leave
# downward into the street.
set channel_area 0.0
set channel_cells 0.0
foreach pair {0 1 2 3} {
  lassign [lindex $pair_banks $pair] west east
  set west [$block findInst $west]
  set east [$block findInst $east]
  set cells [local_logic [list $west $east] $fan_in_depth $fan_out_depth]
  set left [expr {[[$west getBBox] xMax] / double($dbu) + $row_halo_x}]
  set right [expr {[[$east getBBox] xMin] / double($dbu) - $row_halo_x}]
  set bottom [expr {[[$west getBBox] yMin] / double($dbu)}]
  set region [odb::dbRegion_create $block "bank_channel_$pair"]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_height * $dbu)}]
  foreach inst $cells {
    $region addInst $inst
  }
  set area [cell_area $cells]
  set room [expr {($right - $left) * ($core_height - $bottom)}]
  set channel_area [expr {$channel_area + $room}]
  set channel_cells [expr {$channel_cells + $area}]
  puts [format "floorplan: bank channel %d holds %d cells, %.0f um2 in %.0f um2 (%.0f%%)" \
    $pair [llength $cells] $area $room [expr {100 * $area / $room}]]
}

# Report the street's share of the area
set memory_room 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram_256x128"} {
    set box [$inst getBBox]
    set memory_room [expr {$memory_room + ([$box getDX] / double($dbu) + $small_memory_gap) * ([$box getDY] / double($dbu) + $macro_gap)}]
  }
}
set street_room [expr {$core_width * $street_height - $memory_room}]
set street_cells [expr {$standard_cell_area - $channel_cells}]
puts [format "floorplan: street holds %.0f um2 in %.0f um2 (%.0f%%), channels %.0f um2 in %.0f um2 (%.0f%%)" \
  $street_cells $street_room [expr {100 * $street_cells / $street_room}] \
  $channel_cells $channel_area [expr {100 * $channel_cells / $channel_area}]]
