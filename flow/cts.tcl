# Clock tree stage

# Load both corners, SS for setup and FF for hold repair
set flow_dir [file dirname [file normalize [info script]]]
set stage_corners {ss ff}
source $flow_dir/common.tcl
source $flow_dir/$level/settings.tcl
source $flow_dir/$level/cts_settings.tcl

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
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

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
  $iterm connect $best
}
puts "cts: memory clock pins moved onto [llength $leaves] leaf nets"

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
puts "cts: hold repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Save the stage
write_db $build/4_cts.odb
write_verilog $build/4_cts.v

# Report the tree and the slack at both corners
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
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
