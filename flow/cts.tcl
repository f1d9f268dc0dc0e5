# Clock tree stage

# Load both corners, SS for setup and FF for hold repair
set flow_dir [file dirname [file normalize [info script]]]
set stage_corners {ss ff}
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/cts_settings.tcl
source $flow_dir/memory_balance.tcl

# Read the placement and its constraints
read_db $build/3_place.odb
read_sdc $constraints
load_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the memories' clock pins off their nets. The tree builder would give
# the memories a tree of their own, clocked well before the registers, and
# hold repair would then pad every path into them.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend memory_clocks [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $memory_clocks] memory clock pins held off the tree"

# Build the trees of every clock, with the skew bounded
puts "cts: building the clock trees"
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Hang each memory clock pin on the nearest leaf of its register tree. A leaf
# is a net of the tree that drives register clock pins and reaches the
# memory's own clock net through buffers and inverters alone. A leaf behind
# a clock gate would clock the memory only when the gate opens.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver isInputSignal]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  set root [ungated_root $net]
  if {$sinks > 0 && $root ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y $root]
  }
}
set db [ord::get_db]
set memory_buffers {}

# Where memories take buffers of their own, find the arrival at FF of each
# net of the ungated trees and the mean arrival at each leaf's registers
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
}
if {[info exists memory_clock_buffer]} {
  estimate_parasitics -placement
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set root [ungated_root $net]
    if {$root ne ""} {
      lassign [$driver getAvgXY] found net_x net_y
      lappend tree_nets [list $net $net_x $net_y $root [pin_arrival $driver]]
    }
  }
  array set leaf_arrival {}
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [pin_arrival $iterm]}]
        incr count
      }
    }
    set leaf_arrival([$net getName]) [expr {$sum / $count}]
  }
  # The earliest data at each memory's inputs, before hold repair
  array set memory_data {}
  foreach entry $memory_clocks {
    set memory [[lindex $entry 0] getInst]
    if {[info exists memory_data([$memory getName])]} {
      continue
    }
    set earliest 1e30
    foreach iterm [$memory getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        continue
      }
      set pin [get_pins "[$memory getName]/[[$iterm getMTerm] getName]"]
      foreach property {arrival_min_rise arrival_min_fall} {
        set arrival [get_property $pin $property]
        if {$arrival ne "" && $arrival < $earliest} {
          set earliest $arrival
        }
      }
    }
    set memory_data([$memory getName]) $earliest
  }
}
foreach entry $memory_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y root
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the tree for [[$iterm getInst] getName]"
  }
  if {[info exists memory_clock_buffer]} {
    # A memory's clock pin stands at the far end of its edge, up to 80 um
    # from the leaf's registers, and on the leaf's net it came 76 to 138 ps
    # after them: hold repair then padded every write input by 60 to 190
    # ps. A buffer of its own beside the pin clocks the memory a set lead
    # before the nearest leaf's registers. Memories whose read data come
    # 218 ps after their clock are clocked earlier still where their
    # earliest input data need it to meet their hold time, up to a bound
    # that keeps the setup of their inputs.
    # The buffer is fed from the nearest net of the tree whose arrival
    # leaves room for the buffer's own delay, or failing that from the net
    # whose arrival comes closest to it.
    set memory_name [[$iterm getInst] getName]
    set leaf_time $leaf_arrival([$best getName])
    set memory_time [expr {$leaf_time - $memory_clock_lead}]
    if {[[[$iterm getInst] getMaster] getName] in $memory_early_masters} {
      set memory_time [expr {max(min($memory_data($memory_name) - $memory_hold_need, $memory_time), \
        $leaf_time - $memory_clock_lead_max)}]
    }
    set target [expr {$memory_time - $memory_clock_buffer_delay}]
    set parent ""
    set parent_distance 1e30
    set fallback ""
    set fallback_error 1e30
    foreach candidate $tree_nets {
      lassign $candidate net net_x net_y root arrival
      if {$root ne $root_name} {
        continue
      }
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$arrival <= $target && $arrival >= $target - $memory_clock_window && $distance < $parent_distance} {
        set parent $net
        set parent_distance $distance
      }
      if {abs($arrival - $target) < $fallback_error} {
        set fallback $net
        set fallback_error [expr {abs($arrival - $target)}]
      }
    }
    if {$parent eq ""} {
      set parent $fallback
    }
    set memory [$iterm getInst]
    set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_buffer] "memory_clkbuf_[llength $memory_buffers]"]
    set net [odb::dbNet_create $block "memory_clknet_[llength $memory_buffers]"]
    $net setSigType CLOCK
    set pin_x [expr {int($x)}]
    set pin_y [expr {int($y)}]
    set bbox [$memory getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    if {$pin_x - [$bbox xMin] < [$bbox xMax] - $pin_x} {
      set buffer_x [expr {[$bbox xMin] - $width - 540}]
    } else {
      set buffer_x [expr {[$bbox xMax] + 540}]
    }
    set buffer_y [expr {min(max($pin_y - $height / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - $height)}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend memory_buffers $buffer
  } else {
    $iterm connect $best
  }
}
puts "cts: memory clock pins moved onto [llength $leaves] leaf nets, [llength $memory_buffers] through buffers of their own"

# Time against the built tree. Port budgets now count from the mean arrival
# at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load on the new nets, then setup and hold
repair_design
estimate_parasitics -placement
puts "cts: setup repair"
repair_timing -setup -setup_margin $setup_margin
if {[info exists memory_balance_max]} {
  balance_memory_clocks
  repair_timing -setup -setup_margin $setup_margin
}
puts "cts: hold repair"
# The kit's delay cells are barred with its other weak sizes. Where a level
# names them, hold repair alone may use them: one gives the delay of two or
# three of the smallest buffers.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_delay_cells]} {
  set_dont_use [get_lib_cells $hold_delay_cells]
}
detailed_placement
check_placement
global_connect

# Save the stage
write_db $build/4_cts.odb
write_verilog $build/4_cts.v

# Report the tree and the slack at both corners
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
set report [open $build/reports/cts_memory_clocks.txt w]
puts $report "# memory clock pin, clock arrival at FF and at SS in ps"
foreach entry $memory_clocks {
  set iterm [lindex $entry 0]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts $report [format "%s %.1f %.1f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $report
report_clock_latency > $build/reports/cts_latency.txt
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > $build/reports/cts_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > $build/reports/cts_hold.txt
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set report [open $build/reports/cts.txt w]
puts $report "setup_wns_ps [format %.1f $setup_wns]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f $hold_wns]"
puts $report "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $report
puts [format "cts: done, setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]
