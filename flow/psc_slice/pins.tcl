# Port slice pins

source $flow_dir/facing_pins.tcl

set street_top [expr {$core_height - $bank_height - $macro_gap}]
if {$facing_field_bottom + $facing_field_height + $control_field_height > $street_top} {
  error "floorplan: a street of $street_top um leaves no room for the facing pins and the controls"
}

# Place the stream pins on the west edge across the street, ingress above
# egress, and port 0 above port 1, since port 0's banks stand at the west end
set stream_ports {}
foreach group {egress1 ingress1 egress0 ingress0} {
  lappend stream_ports {*}[lsort -dictionary [lmap port [get_ports "${group}_*"] {get_full_name $port}]]
}
set slots [edge_slots $facing_field_bottom [expr {$street_top - 0.5}]]
set step [expr {double([llength $slots]) / [llength $stream_ports]}]
foreach name $stream_ports index [lsearch -all $stream_ports *] {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer
  edge_pin $name $layer 0 $y
}
puts "floorplan: [llength $stream_ports] stream pins on the west edge"
edge_keepout $endcap_width $pin_keepout 0 $street_top

# Place the pins that face the switch core on the east edge, by the rule
# that the switch core follows too
set facing_ports {}
foreach {name layer y} [facing_plan [facing_buses [get_ports *] 1]] {
  edge_pin $name $layer $core_width $y
  lappend facing_ports $name
}
puts "floorplan: [llength $facing_ports] facing pins on the east edge"

# Bring the clock, reset, scan, tick and status pins to the east edge above
# the facing field, toward the top's own logic
set control_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $stream_ports && $name ni $facing_ports && $name ni {VDD VSS}} {
    lappend control_ports $name
  }
}
set control_bottom [expr {$facing_field_bottom + $facing_field_height + 0.5}]
set slots [edge_slots $control_bottom [expr {$control_bottom + $control_field_height}]]
set step [expr {double([llength $slots]) / [llength $control_ports]}]
foreach name [lsort -dictionary $control_ports] index [lsearch -all $control_ports *] {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer
  edge_pin $name $layer $core_width $y
}
puts "floorplan: [llength $control_ports] control pins on the east edge"
edge_keepout [expr {$core_width - $pin_keepout}] [expr {$core_width - $endcap_width}] 0 $street_top

# Find the register that drives an output pin, through buffers and inverters
proc driving_register {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "DFF*" $master] || [string match "SDF*" $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the registers and clock gates that an input pin reaches through at
# most the given depth of logic
proc first_registers {port_name depth} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG)} $master]} {
          lappend found $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# Keep the registers at the pins in strips along the two ends of the street.
# A facing output leaves 300 ps after the clock and a stream pin 500 ps
# before it, which allows only a short wire, while the logic behind the
# registers can stand across the slice. The ingress buffer's clock gates,
# which TVALID enables, join the west strip. Each strip is sized to its cells
# at a low density and no wider.
set row_height 0.27
set east_cells {}
foreach name $facing_ports {
  if {[get_property [get_ports $name] direction] eq "output"} {
    set register [driving_register $name]
    if {$register ne ""} {
      lappend east_cells $register
    }
  }
}
set west_cells {}
foreach name $stream_ports {
  if {[get_property [get_ports $name] direction] eq "output"} {
    set register [driving_register $name]
    if {$register ne ""} {
      lappend west_cells $register
    }
  } else {
    lappend west_cells {*}[first_registers $name 3]
  }
}
foreach {strip cells left_edge} [list west [lsort -unique $west_cells] 1 east [lsort -unique $east_cells] 0] {
  set area [cell_area $cells]
  set width [round_up [expr {max($port_strip_least, $area / $port_strip_density / $street_top)}] [expr {2 * $site_width}]]
  set left [expr {$left_edge ? 0.0 : $core_width - $width}]
  set region [odb::dbRegion_create $block "port_registers_$strip"]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($macro_gap * $dbu)}] \
    [expr {round(($left + $width) * $dbu)}] [expr {round(($street_top - $macro_gap) * $dbu)}]
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "floorplan: %d registers of the %s pins kept in a strip %.2f um wide" [llength $cells] $strip $width]
}
