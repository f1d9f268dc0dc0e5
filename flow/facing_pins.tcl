# Pins between a slice and the switch core

# Both levels place these pins by the same rule, so that the top's wires
# between them run straight across the channel on M2 and M4. A slice's pins
# stand on its east edge from facing_field_bottom up, in its own frame; the
# switch core takes each at the height where the slice's pin lands once the
# slice is placed, mirrored or not.

# List the pin slots of a vertical edge between two heights, M2 tracks off
# the rails and every M4 track, from the bottom up
proc edge_slots {low high} {
  set slots {}
  set row 0.27
  set m2_offsets {0.045 0.081 0.117 0.153 0.189 0.225}
  for {set base [expr {floor($low / $row) * $row}]} {$base < $high} {set base [expr {$base + $row}]} {
    foreach offset $m2_offsets {
      set y [expr {round(($base + $offset) * 1000) / 1000.0}]
      if {$y >= $low && $y <= $high} {
        lappend slots [list $y M2]
      }
    }
  }
  set pitch 0.048
  for {set track [expr {int(ceil(($low - 0.012) / $pitch))}]} {0.012 + $track * $pitch <= $high} {incr track} {
    lappend slots [list [expr {round((0.012 + $track * $pitch) * 1000) / 1000.0}] M4]
  }
  return [lsort -real -index 0 $slots]
}

# Order the facing pins of one slice from the bottom up. The read lanes and
# delivered beats come first, bit by bit, so that each bit of the read
# crossbar gathers at one height close to the die's centre line, where a
# north slice's pins and the mirrored south slice's pins meet. The lanes'
# side bits follow, then the descriptor, request and grant groups.
proc facing_order {buses} {
  set order {}
  set lanes [expr {[dict get $buses lane_data] / 128}]
  set beats [expr {[dict get $buses deliver_data] / 128}]
  for {set bit 0} {$bit < 128} {incr bit} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend order "lane_data\[[expr {$lane * 128 + $bit}]\]"
    }
    for {set beat 0} {$beat < $beats} {incr beat} {
      lappend order "deliver_data\[[expr {$beat * 128 + $bit}]\]"
    }
  }
  foreach bus {lane_bytes lane_last deliver_bytes deliver_last deliver_valid} {
    for {set bit 0} {$bit < [dict get $buses $bus]} {incr bit} {
      lappend order "$bus\[$bit\]"
    }
  }
  foreach {bus width} $buses {
    if {$bus ni {lane_data deliver_data lane_bytes lane_last deliver_bytes deliver_last deliver_valid}} {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend order "$bus\[$bit\]"
      }
    }
  }
  return $order
}

# Give each facing pin of one slice its layer and height, spread evenly over
# the slots of the field
proc facing_plan {buses} {
  global facing_field_bottom facing_field_height
  set order [facing_order $buses]
  set slots [edge_slots $facing_field_bottom [expr {$facing_field_bottom + $facing_field_height}]]
  if {[llength $order] > [llength $slots]} {
    error "floorplan: [llength $slots] pin slots for [llength $order] facing pins"
  }
  set step [expr {double([llength $slots]) / [llength $order]}]
  set plan {}
  foreach name $order index [lsearch -all $order *] {
    lassign [lindex $slots [expr {int($index * $step)}]] y layer
    lappend plan $name $layer $y
  }
  return $plan
}

# Buses of the ports that face the switch core, with their widths
proc facing_buses {ports divisor} {
  global switch_port_patterns
  set buses {}
  set widths {}
  foreach port $ports {
    set name [get_full_name $port]
    set bus $name
    set bit 0
    regexp {^(.+)\[(\d+)\]$} $name -> bus bit
    set facing 0
    foreach pattern $switch_port_patterns {
      if {[string match $pattern $bus]} {
        set facing 1
      }
    }
    if {$facing} {
      set known [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
      dict set widths $bus [expr {max($known, $bit + 1)}]
    }
  }
  dict for {bus width} $widths {
    if {$width % $divisor} {
      error "floorplan: facing bus $bus has $width bits, not a multiple of $divisor"
    }
    lappend buses $bus [expr {$width / $divisor}]
  }
  return [lsort -stride 2 -index 0 $buses]
}

# Draw a pin on a vertical edge at the given height, centred on its track.
# The pin placer knows only the first of M2's seven track patterns, so the
# pin shapes are drawn directly.
proc edge_pin {name layer_name x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set length [expr {round(0.2 * $dbu)}]
  set die [$block getDieArea]
  set center [expr {round($y * $dbu)}]
  set at [expr {round($x * $dbu)}]
  if {$at <= [$die xMin]} {
    set low [$die xMin]
    set high [expr {$low + $length}]
  } else {
    set high [$die xMax]
    set low [expr {$high - $length}]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $low [expr {$center - $half_width}] $high [expr {$center + $half_width}]
  $bpin setPlacementStatus FIRM
}

# Keep cells out from under a field of edge pins, where the pins' M2 and M4
# shapes would shut in the cells' own pins. The end caps at the row ends
# stay outside the blockage.
set endcap_width 0.108
proc edge_keepout {left right bottom top} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
