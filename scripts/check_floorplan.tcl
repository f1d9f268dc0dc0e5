# Floorplan and scan check

set level $::env(LEVEL)
set build $::env(BUILD)
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/arrangement.tcl
source $project/flow/$level/settings.tcl
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/3_place.odb"}]
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$build/2_floorplan.def"}]

# Set the specification's targets by level
set targets {
  psc_slice  {utilization 56 layer M5 orientations {R0 MY}}
  psc_switch {utilization 54 layer M6 orientations {}}
  psc_top    {utilization {} layer M7 orientations {u_slice0 R0 u_slice1 MX u_slice2 MY u_slice3 R180 u_switch R0}}
}
set target [dict get $targets $level]
set utilization_tolerance 1.5
set die_area_limit 150000
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Read the open items of this check from the pending list. A listed item
# that misses is reported as open and does not fail the check, and one that
# passes fails it, because its row must then be removed.
array unset open_items
set pending_file $project/signoff/pending
if {[file exists $pending_file]} {
  set file [open $pending_file]
  while {[gets $file line] >= 0} {
    if {[regexp "^floorplan:$level:(\\S+)" $line -> item]} {
      set open_items($item) 1
    }
  }
  close $file
}

set passed 0
set failed 0
set open 0
proc verdict {name ok detail} {
  set listed [info exists ::open_items($name)]
  if {$ok && !$listed} {
    incr ::passed
    puts "check_floorplan: pass $name: $detail"
  } elseif {$ok} {
    incr ::failed
    puts "check_floorplan: FAIL $name: $detail, but signoff/pending lists it as open"
  } elseif {$listed} {
    incr ::open
    puts "check_floorplan: OPEN $name: $detail (signoff/pending)"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL $name: $detail"
  }
}

puts "check_floorplan: reading $placed"
read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Measure utilization on the netlist with scan before placement, from the floorplan
set utilization [dict get $target utilization]
if {$utilization ne ""} {
  puts "check_floorplan: reading $floorplan"
  set text [read [set file [open $floorplan]]]
  close $file
  set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
  set cells 0.0
  set macros 0.0
  foreach {match master} [regexp -all -inline {\n    - \S+ (\S+)} $components] {
    set lib_cell [[ord::get_db] findMaster $master]
    set area [expr {[$lib_cell getWidth] * [$lib_cell getHeight] / $dbu / $dbu}]
    if {[$lib_cell isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match "TAPCELL*" $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  set measured [expr {100.0 * $cells / ($core_area - $macros)}]
  verdict utilization [expr {abs($measured - $utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core less the macros, target %s%%" $measured $utilization]
}

# Check the routing layers in the settings and on every pin and supply wire
set top_layer [dict get $target layer]
set top_index [lsearch $layer_order $top_layer]
set set_top [lindex [split $signal_layers -] 1]
verdict routing_layers [expr {[lsearch $layer_order $set_top] <= $top_index && $grid_top_layer eq $top_layer}] \
  "signals up to $set_top, grid up to $grid_top_layer, limit $top_layer"
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
        lappend above [$net getName]
      }
    }
  }
}
verdict layers_used [expr {[llength $above] == 0}] "[llength $above] pins or supply wires above $top_layer"

# Check that the supply pins lie on the grid's top layer
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list $top_layer]}] "supply pins on [join $supply_layers {, }]"

# Check the side of every pin
proc side_of {bterm} {
  global die dbu
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}
proc expected_side {name} {
  global level switch_port_patterns
  switch $level {
    psc_slice {
      return [expr {[regexp {^(ingress|egress)} $name] ? "west" : "east"}]
    }
    psc_switch {
      foreach pattern $switch_port_patterns {
        if {[string match $pattern $name]} {
          return "west east"
        }
      }
      return "west"
    }
    psc_top {
      if {[regexp {^(ingress|egress)(\d)} $name -> kind port]} {
        return [expr {$port < 4 ? "west" : "east"}]
      }
      if {[string match "apb_*" $name]} {
        return "south"
      }
      return "west east south north"
    }
  }
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  incr pins
  if {[lsearch [expected_side [$bterm getName]] [side_of $bterm]] < 0} {
    lappend misplaced "[$bterm getName] ([side_of $bterm])"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $pins pins off their side [lrange $misplaced 0 4]"

# Check macro orientation, and that the banks' pin edges face a common channel
set orientations [dict get $target orientations]
set wrong {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {$level eq "psc_top"} {
    if {[dict exists $orientations [$inst getName]] && [dict get $orientations [$inst getName]] ne $orient} {
      lappend wrong "[$inst getName] $orient"
    }
  } elseif {[lsearch $orientations $orient] < 0} {
    lappend wrong "[$inst getName] $orient"
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] macros turned otherwise [lrange $wrong 0 3]"
if {$level eq "psc_slice"} {
  set unpaired 0
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$bank getOrient] ne "MY"} {
      continue
    }
    set partner 0
    foreach other $banks {
      set other_box [$other getBBox]
      set gap [expr {([$other_box xMin] - [$box xMax]) / $dbu}]
      if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && $gap >= $bank_channel && $gap <= $bank_channel + 0.2} {
        set partner 1
      }
    }
    if {!$partner} {
      incr unpaired
    }
  }
  verdict bank_pairs [expr {$unpaired == 0 && [llength $banks] == 8}] "[llength $banks] banks, $unpaired MY banks without an R0 partner across a channel"
}

# Check that no cell lies within the halo of a macro
set intruders 0
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $row_halo_x * $dbu}] [expr {[$box yMin] - $row_halo_y * $dbu}] \
      [expr {[$box xMax] + $row_halo_x * $dbu}] [expr {[$box yMax] + $row_halo_y * $dbu}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells inside the halo of a macro"

# Check the channels between partitions and the die's aspect, at the top
if {$level eq "psc_top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_(slice\d|switch)$} [$inst getName]]} {
      lappend partitions $inst
    }
  }
  set widest 0.0
  foreach a $partitions {
    set nearest ""
    foreach b $partitions {
      if {$a eq $b} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax]) / $dbu}]
      set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax]) / $dbu}]
      set gap [expr {max($gap_x, $gap_y)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    set widest [expr {max($widest, $nearest)}]
  }
  verdict channels [expr {[llength $partitions] == 5 && $widest <= 10.0}] \
    [format "%d partitions, widest channel to a neighbour %.2f um" [llength $partitions] $widest]

  # The switch core must face every slice across one channel, overlapping it along the band
  set switch [$block findInst u_switch]
  set facing 0
  foreach slice $partitions {
    if {$switch eq "NULL" || $slice eq $switch} {
      continue
    }
    set box_s [$switch getBBox]
    set box_p [$slice getBBox]
    set gap_x [expr {max([$box_p xMin] - [$box_s xMax], [$box_s xMin] - [$box_p xMax]) / $dbu}]
    set overlap_y [expr {(min([$box_p yMax], [$box_s yMax]) - max([$box_p yMin], [$box_s yMin])) / $dbu}]
    if {$gap_x >= 0.0 && $gap_x <= 10.0 && $overlap_y > 0.0} {
      incr facing
    }
  }
  verdict switch_faces_slices [expr {$facing == 4}] "u_switch faces $facing of 4 slices across a channel of at most 10 um"
  set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  verdict die_area [expr {$die_area <= $die_area_limit}] [format "die %.0f um2, limit %.0f um2" $die_area $die_area_limit]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict aspect [expr {abs($aspect - $die_aspect) <= 0.01}] [format "die %.2f by %.2f um, %.3f to 1" \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $aspect]
}

# Trace every chain from scan_in[i] to scan_out[i], and count the scan flops on none
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin [[$iterm getMTerm] getName] [$iterm getInst]]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found [list port [$bterm getName] {}]
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
array unset visited
set chained 0
foreach {chain clock} $scan_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set ended 0
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      lassign $load kind name inst
      if {$kind eq "port" && $name eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {$kind eq "pin" && $name eq "SI"} {
        set next $inst
      }
    }
    if {$ended || $next eq "NULL" || [info exists visited([$next getName])]} {
      break
    }
    set visited([$next getName]) 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set chained [expr {$chained + $length}]
  verdict "scan_chain_$chain" [expr {$ended && $length > 0}] "$length flops from scan_in\[$chain\] to [expr {$ended ? "scan_out\[$chain\]" : "a break"}]"
}
verdict scan_coverage [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flops on a chain"

puts "check_floorplan: $passed passed, $open open, $failed failed"
exit [expr {$failed > 0}]
