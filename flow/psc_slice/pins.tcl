# Port slice pins

# Place each port's stream pins on the north edge above its own banks, on
# M5, so that its stream wires run down over the banks, where M5 is free,
# and not along the street. The pins stand two tracks apart, off the tracks
# under and beside the M5 supply straps, and away from the bank channels,
# whose M5 carries the banks' own wires.
set strap_tracks {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend strap_tracks [expr {int(floor(([$box xMin] / double($dbu) - 0.012) / 0.048)) - 2}] \
          [expr {int(ceil(([$box xMax] / double($dbu) - 0.012) / 0.048)) + 2}]
      }
    }
  }
}
set stream_count 0
foreach port_index {0 1} {
  set free_tracks {}
  foreach bank [lrange $banks [expr {4 * $port_index}] [expr {4 * $port_index + 3}]] {
    set box [[$block findInst $bank] getBBox]
    set low [expr {int(ceil(([$box xMin] / double($dbu) + 0.5 - 0.012) / 0.048))}]
    set high [expr {int(floor(([$box xMax] / double($dbu) - 0.5 - 0.012) / 0.048))}]
    for {set track $low} {$track <= $high} {incr track 2} {
      set clear 1
      foreach {strap_low strap_high} $strap_tracks {
        if {$track >= $strap_low && $track <= $strap_high} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend free_tracks $track
      }
    }
  }
  set ports [lsort -dictionary [lmap port [get_ports "ingress${port_index}_* egress${port_index}_*"] {get_full_name $port}]]
  if {[llength $ports] > [llength $free_tracks]} {
    error "floorplan: [llength $free_tracks] M5 tracks over port $port_index's banks for [llength $ports] stream pins"
  }
  set step [expr {double([llength $free_tracks]) / [llength $ports]}]
  foreach port $ports index [lsearch -all $ports *] {
    set track [lindex $free_tracks [expr {int($index * $step)}]]
    place_pin -pin_name $port -layer M5 -location [list [expr {0.012 + $track * 0.048}] [expr {$core_height - 0.042}]] -force_to_die_boundary
    incr stream_count
  }
}
set stream_ports [lsort -dictionary [lmap port [get_ports {ingress* egress*}] {get_full_name $port}]]
puts "floorplan: $stream_count stream pins on the north edge over the banks"

# Send each port's ports to the switch core out on the south edge under
# that port's own bank pairs and logic, port 0 west of the middle of the bank
# row and port 1 east of it. The top carries them on to the switch core on
# M6 over the slice and in the middle band, where the slice has no tracks to
# spare. Each bus holds port 0 in its low half, so the bit number tells the
# port. Control and status from and to the top's own logic take the west end,
# which faces the top's logic at the band's end.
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
# Control takes the foot of the channel between port 0's link and descriptor RAMs
set control_start [expr {$descriptor_width + 0.5}]
set control_end [expr {$link_x - 0.5}]
set port_boundary [expr {$column_width + 2 * $pair_pitch}]
set_io_pin_constraint -pin_names [lindex $port_ports 0] -region bottom:$link_x-$port_boundary
set port_end [expr {$core_width - $descriptor_width - 0.5}]
set_io_pin_constraint -pin_names [lindex $port_ports 1] -region bottom:$port_boundary-$port_end
set_io_pin_constraint -pin_names $control_ports -region bottom:$control_start-$control_end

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
  control $control_start $control_end $control_ports \
  port0 $link_x $port_boundary [lindex $port_ports 0] \
  port1 $port_boundary $port_end [lindex $port_ports 1]]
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

# Keep each port's stream flops at the tops of the channels beside its own
# banks, under its stream pins, together with the ingress buffer's clock
# gates, which TVALID enables. The pins stand over the banks, where no cell
# can go, so a flop in the street would take a 90 um wire within the 360 ps
# that the stream budget leaves.
foreach port_index {0 1} {
  set writer "g_port\[$port_index\].u_source.u_writer."
  set egress "g_port\[$port_index\].u_egress."
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $writer $name] == 0} {
      set rest [string range $name [string length $writer] end]
      if {[string match "g_buffer*" $rest] || [string match "tready*" $rest]} {
        lappend flops $inst
      }
    } elseif {[string first $egress $name] == 0} {
      if {[regexp {^(tdata|tkeep|tlast|tuser|tvalid)} [string range $name [string length $egress] end]]} {
        lappend flops $inst
      }
    }
  }
  set area 0.0
  foreach flop $flops {
    set master [$flop getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set region [odb::dbRegion_create $block "stream_flops_$port_index"]
  set boxes {}
  foreach pair [list [expr {2 * $port_index}] [expr {2 * $port_index + 1}]] {
    set left [[$block findInst [lindex $banks [expr {2 * $pair}]]] getBBox]
    set right [[$block findInst [lindex $banks [expr {2 * $pair + 1}]]] getBBox]
    lappend boxes [expr {[$left xMax] / double($dbu) + $row_halo_x + 0.1}] [expr {[$right xMin] / double($dbu) - $row_halo_x - 0.1}]
  }
  set width 0.0
  foreach {low high} $boxes {
    set width [expr {$width + $high - $low}]
  }
  set height [round_up [expr {$area / $stream_strip_density / $width}] $row_height]
  foreach {low high} $boxes {
    odb::dbBox_create $region [expr {round($low * $dbu)}] [expr {round(($core_height - $height) * $dbu)}] \
      [expr {round($high * $dbu)}] [expr {round($core_height * $dbu)}]
  }
  foreach flop $flops {
    $region addInst $flop
  }
  puts [format "floorplan: %d stream flops of port %d kept in the tops of its channels, %.2f um tall" \
    [llength $flops] $port_index $height]
}
