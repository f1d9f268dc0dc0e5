# Port slice pins

# Place the stream pins on the west edge beside the street, one to an M4
# track from the top of the street down, since the street is just tall
# enough for them
set stream_ports [lsort -dictionary [lmap port [get_ports {ingress* egress*}] {get_full_name $port}]]
set track [expr {int(($core_height - $bank_height - $row_halo_y - 0.012) / 0.048)}]
foreach port $stream_ports {
  if {$track < 1} {
    error "floorplan: the street has no M4 track left for $port"
  }
  place_pin -pin_name $port -layer M4 -location [list 0.042 [expr {0.012 + $track * 0.048}]] -force_to_die_boundary
  incr track -1
}
puts "floorplan: [llength $stream_ports] stream pins on the west edge"

# Send the ports to the switch core out on the stretch of the south edge
# that faces it, port 0 on its west half and port 1 on its east half. Each
# bus holds port 0 in its low half, so the bit number tells the port.
# Control and status from and to the top's own logic take the rest of the edge.
array unset bus_width
foreach port [get_ports *] {
  if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
    set bus_width($bus) [expr {[info exists bus_width($bus)] ? max($bus_width($bus), $bit + 1) : $bit + 1}]
  }
}
set port_ports {{} {}}
set control_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $stream_ports $name] >= 0 || $name in {VDD VSS}} {
    continue
  }
  set to_switch 0
  foreach pattern $switch_port_patterns {
    if {[string match $pattern $name]} {
      set to_switch 1
    }
  }
  if {$to_switch && [regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set half [expr {$bit >= $bus_width($bus) / 2}]
    lset port_ports $half [concat [lindex $port_ports $half] [list $port]]
  } else {
    lappend control_ports $port
  }
}
set facing_middle [expr {($slice_facing_switch + $core_width) / 2}]
set_io_pin_constraint -pin_names [lindex $port_ports 0] -region bottom:$slice_facing_switch-$facing_middle
set_io_pin_constraint -pin_names [lindex $port_ports 1] -region bottom:$facing_middle-$core_width
set_io_pin_constraint -pin_names $control_ports -region bottom:0-[expr {$slice_facing_switch - 1}]

# Keep the flops that drive the pins to the switch core and to the top in a
# strip along the south edge, under the stretch of their own pins. These pins
# leave 250 ps after the clock, which allows only a short wire, while the
# logic that loads the flops can stand 150 um away at the far end of the slice.
# The placer keeps every other cell out of a region, so each strip is sized
# to its flops at a low density and no taller.
proc driving_flop {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "SDF*" $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set row_height 0.27
set strips [list \
  control 0 $slice_facing_switch $control_ports \
  port0 $slice_facing_switch $facing_middle [lindex $port_ports 0] \
  port1 $facing_middle $core_width [lindex $port_ports 1]]
foreach {name left right ports} $strips {
  set flops {}
  foreach port $ports {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set flop [driving_flop [get_full_name $port]]
    if {$flop ne ""} {
      lappend flops $flop
    }
  }
  set flops [lsort -unique $flops]
  set area 0.0
  foreach flop $flops {
    set master [$flop getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set height [round_up [expr {max($port_strip_least, $area / $port_strip_density / ($right - $left))}] $row_height]
  set region [odb::dbRegion_create $block "port_flops_$name"]
  odb::dbBox_create $region [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($height * $dbu)}]
  foreach flop $flops {
    $region addInst $flop
  }
  puts [format "floorplan: %d port flops of %s kept in a strip %.1f to %.1f um, %.2f um tall" \
    [llength $flops] $name $left $right $height]
}
