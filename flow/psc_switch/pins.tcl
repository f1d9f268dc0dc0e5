# Switch core pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the slice's pins from its floorplan, in the slice's own microns
set slice_def [expr {[info exists ::env(SLICE_DEF)] ? $::env(SLICE_DEF) : "$build/../psc_slice/2_floorplan.def"}]
set text [read [set file [open $slice_def]]]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set slice_core_width [expr {double($die_x1 - $die_x0) / $def_units}]
set pins_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
array unset slice_pin_x
array unset slice_pin_layer
foreach {match name layer x} [regexp -all -inline {\n    - (\S+) \+ NET[^;]*?\+ LAYER (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)} $pins_section] {
  set name [string map {\\ {}} $name]
  set slice_pin_x($name) [expr {double($x) / $def_units}]
  set slice_pin_layer($name) $layer
}
puts "floorplan: [array size slice_pin_x] slice pins read from $slice_def"

# Order each slice's facing pins bit by bit, the lanes and delivered beats of
# bit i side by side, then the other groups by name. The crossbar takes bit
# i of every lane into one select, so this keeps its wires short. The slice
# spreads these pins under each port's logic in an order of its own, and the
# top carries them across over the slices, where it has room to reorder.
set facing_names {}
foreach name [array names slice_pin_x] {
  foreach pattern $switch_port_patterns {
    if {[string match $pattern $name]} {
      lappend facing_names $name
      break
    }
  }
}
proc facing_key {name} {
  regexp {^(.+)\[(\d+)\]$} $name -> bus bit
  if {![info exists bit]} {
    return [list 2 0 $name]
  }
  switch $bus {
    lane_data {
      return [list 0 [expr {$bit % 128}] [format "a%d" [expr {$bit / 128}]]]
    }
    deliver_data {
      return [list 0 [expr {$bit % 128}] [format "b%d" [expr {$bit / 128}]]]
    }
  }
  return [list 1 0 [format "%s %04d" $bus $bit]]
}
set keyed [lmap name $facing_names {list [facing_key $name] $name}]
set keyed [lsort -index 0 -command {apply {{a b} {
  foreach x $a y $b {
    set order [expr {[string is integer -strict $x] && [string is integer -strict $y] ? ($x < $y ? -1 : ($x > $y ? 1 : 0)) : [string compare $x $y]}]
    if {$order != 0} {
      return $order
    }
  }
  return 0
}}} $keyed]
set facing_count [llength $keyed]
foreach entry $keyed rank [lsearch -all $keyed *] {
  set name [lindex $entry 1]
  set slice_pin_x($name) [expr {$slice_facing_switch + ($rank + 0.5) / $facing_count * ($slice_core_width - $slice_facing_switch)}]
  set slice_pin_layer($name) [expr {$rank % 2 ? "M5" : "M3"}]
}
puts "floorplan: $facing_count facing pins ordered bit by bit"

# Each bus of the switch core holds the slice's bus four times, slice n in
# the n-th quarter. Slices 0 and 2 face the north edge, 1 and 3 the south;
# slices 2 and 3 are mirrored, so their pins run the other way.
proc slice_bit_of {port_name bus_width} {
  if {[regexp {^(.+)\[(\d+)\]$} $port_name -> bus bit] && $bus_width >= 4 && $bus_width % 4 == 0} {
    set width [expr {$bus_width / 4}]
    return [list [expr {$bit / $width}] "$bus\[[expr {$bit % $width}]\]"]
  }
  return [list -1 $port_name]
}

# Measure each bus of the switch core
array unset bus_width
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set bus_width($bus) [expr {max([expr {[info exists bus_width($bus)] ? $bus_width($bus) : 0}], $bit + 1)}]
  }
}

# Vertical pin layers and their tracks
array set track_offset {M3 0.009 M5 0.012}
array set track_pitch {M3 0.036 M5 0.048}

# Keep the pins off the tracks under and beside the M5 supply straps, on
# M3 too, since the straps' via stacks pass through it
array unset taken
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach layer {M3 M5} {
        set pitch $track_pitch($layer)
        set low [expr {int(ceil(([$box xMin] / double($dbu) - 2 * $pitch - $track_offset($layer)) / $pitch))}]
        set high [expr {int(floor(([$box xMax] / double($dbu) + 2 * $pitch - $track_offset($layer)) / $pitch))}]
        for {set track $low} {$track <= $high} {incr track} {
          set taken($layer,north,$track) 1
          set taken($layer,south,$track) 1
        }
      }
    }
  }
}

# Place each pin on the layer of its slice's pin, on the free track nearest it
set facing_ports {}
set other_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} {
    continue
  }
  set bus [regsub {\[\d+\]$} $name {}]
  lassign [slice_bit_of $name [expr {[info exists bus_width($bus)] ? $bus_width($bus) : 1}]] slice slice_name
  if {$slice < 0 || ![info exists slice_pin_x($slice_name)]} {
    lappend other_ports $port
    continue
  }
  set local_x $slice_pin_x($slice_name)
  if {$slice < 2} {
    set x [expr {$local_x - $slice_core_width - $partition_channel / 2 + $core_width / 2}]
  } else {
    set x [expr {$slice_core_width - $local_x + $partition_channel / 2 + $core_width / 2}]
  }
  set layer $slice_pin_layer($slice_name)
  set pitch $track_pitch($layer)
  set offset $track_offset($layer)
  set first_track 10
  set last_track [expr {int(($core_width - 0.5 - $offset) / $pitch)}]
  set edge [expr {$slice % 2 == 0 ? "north" : "south"}]
  set track [expr {max($first_track, min($last_track, round(($x - $offset) / $pitch)))}]
  for {set step 0} {[info exists taken($layer,$edge,$track)] || $track < $first_track || $track > $last_track} {incr step} {
    set track [expr {$track + ($step % 2 == 0 ? $step + 1 : -$step - 1)}]
  }
  set taken($layer,$edge,$track) 1
  set y [expr {$edge eq "north" ? $core_height - 0.042 : 0.042}]
  place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $track * $pitch}] $y] -force_to_die_boundary
  lappend facing_ports $name
}
puts "floorplan: [llength $facing_ports] pins placed across from the slices'"

# Bring clock, reset, scan and test controls in on the west edge, from the
# top's logic at the band's end
set_io_pin_constraint -pin_names $other_ports -region left:*
