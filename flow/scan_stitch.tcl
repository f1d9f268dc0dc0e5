# Scan chain stitching

# Chains follow placement, so this runs after a first global placement.
# scan_chains lists chain index and clock port: chain i runs from scan_in[i]
# to scan_out[i] through the scan flops of that clock only.
set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops in a serpentine over vertical stripes, so that each chain stays compact
proc stripe_order {flops stripe} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $stripe}]
    set rise [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $rise $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

# Sort the scan flops by clock port
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
array unset by_clock
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    set clock [clock_port_of [$inst findITerm CLK]]
    lappend by_clock($clock) $inst
  }
}
foreach clock [array names by_clock] {
  puts "scan_stitch: [llength $by_clock($clock)] scan flops on clock '$clock'"
}

# Cut each clock's flops into its chains and wire them
set chains_of_clock [dict create]
foreach {chain clock} $scan_chains {
  dict lappend chains_of_clock $clock $chain
}
foreach clock [array names by_clock] {
  if {![dict exists $chains_of_clock $clock]} {
    error "scan_stitch: [llength $by_clock($clock)] scan flops on clock '$clock' have no chain"
  }
}
dict for {clock chains} $chains_of_clock {
  if {![info exists by_clock($clock)]} {
    error "scan_stitch: no scan flop on clock $clock for chains $chains"
  }

  # Put falling-edge flops first, so that each stage is loaded before it is read
  set falling {}
  set rising {}
  foreach inst [stripe_order $by_clock($clock) [expr {10 * $dbu}]] {
    if {[string match "SDFL*" [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set ordered [concat $falling $rising]
  set count [llength $chains]
  set length [expr {([llength $ordered] + $count - 1) / $count}]

  set position 0
  foreach chain $chains {
    set members [lrange $ordered [expr {$position * $length}] [expr {($position + 1) * $length - 1}]]
    incr position
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
    }

    # Start from the scan_in port
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }

    # Link the stages. The chain inverts at each one, since the scan flops have only QN.
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_qn"]
      }
      set previous [$output getNet]
    }

    # Drive scan_out from the last stage in place of the tie cell that held it
    if {[$scan_out getNet] ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $previous
    puts "scan_stitch: chain $chain on $clock holds [llength $members] flops"
  }
}

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match "TIE*" [[$inst getMaster] getName]]} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ($net ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
