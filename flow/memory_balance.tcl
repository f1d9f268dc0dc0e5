# Memory clock balance

# Find the root of a clock net through buffers and inverters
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

proc clock_arrival_ff {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
}

# List the data inputs that a memory clock pin times
proc memory_inputs {iterm} {
  set clock_pin [[$iterm getMTerm] getName]
  set pins {}
  foreach other [[$iterm getInst] getITerms] {
    set name [[$other getMTerm] getName]
    if {![$other isInputSignal] || [$other getNet] eq "NULL" || $name in {clk wclk rclk}} {
      continue
    }
    if {($clock_pin eq "rclk" && ![regexp {^(raddr|ren)} $name]) || \
        ($clock_pin eq "wclk" && ![regexp {^(waddr|wdata|wmask|wen)} $name])} {
      continue
    }
    lappend pins [get_pins "[[$iterm getInst] getName]/$name"]
  }
  return $pins
}

proc worst_path_slack {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Move each memory clock pin that has a buffer of its own
# The pin moves to even out the setup slack into the memory's inputs and out
# of its outputs at SS, as far as the hold slack of its inputs at FF allows.
# A pin that drives nothing (a write clock) moves until setup into it has a
# set slack. The first round sets each pin's wanted arrival and later rounds
# only correct the pin towards it, since each move shifts the others a
# little. A buffer is fed again from the nearest tree net whose arrival
# gives the new time.
proc balance_memory_clocks {} {
  global memory_masters memory_clock_window memory_balance_max memory_balance_hold_keep
  global memory_balance_step memory_balance_rounds memory_balance_write_setup
  set block [ord::get_db_block]

  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match "memory_clkbuf_*" [[$driver getInst] getName]]} {
        set buffer [$driver getInst]
        lappend pins [list $iterm $buffer [ungated_root [[$buffer findITerm A] getNet]]]
      }
    }
  }

  set tree_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [string match "memory_clkbuf_*" [[$driver getInst] getName]] \
        || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set root [ungated_root $net]
    if {$root ne ""} {
      lassign [$driver getAvgXY] found net_x net_y
      lappend tree_nets [list $net $net_x $net_y $root]
    }
  }

  array set wanted {}
  for {set round 1} {$round <= $memory_balance_rounds} {incr round} {
    set moved 0
    foreach entry $pins {
      lassign $entry iterm buffer root
      set clock_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set pin_name [get_full_name $clock_pin]
      set arrival_ss [get_property $clock_pin arrival_max_rise]
      set arrival_ff [get_property $clock_pin arrival_min_rise]
      if {$root eq "" || $arrival_ss <= 0} {
        continue
      }
      set ratio [expr {$arrival_ff / $arrival_ss}]

      # Set the wanted arrival from the slacks in the first round
      if {$round == 1} {
        set inputs [memory_inputs $iterm]
        set setup_in [worst_path_slack [find_timing_paths -to $inputs -path_delay max -corner ss -group_path_count 1]]
        set setup_out [worst_path_slack [find_timing_paths -from $clock_pin -path_delay max -corner ss -group_path_count 1]]
        set hold_in [worst_path_slack [find_timing_paths -to $inputs -path_delay min -corner ff -group_path_count 1]]
        if {$setup_in eq "" || $hold_in eq ""} {
          continue
        }
        if {$setup_out eq ""} {
          set shift [expr {$memory_balance_write_setup - $setup_in}]
        } else {
          set shift [expr {($setup_out - $setup_in) / 2.0}]
        }
        set shift [expr {min($shift, ($hold_in - $memory_balance_hold_keep) / $ratio)}]
        set shift [expr {max(-$memory_balance_max, min($memory_balance_max, $shift))}]
        set wanted($pin_name) [expr {$arrival_ss + $shift}]
        puts [format "memory_balance: %s wants %+.0f ps at SS, setup in %.1f out %s, hold in %.1f" $pin_name $shift \
          $setup_in [expr {$setup_out eq "" ? "none" : [format %.1f $setup_out]}] $hold_in]
      }
      if {![info exists wanted($pin_name)]} {
        continue
      }
      set error [expr {$wanted($pin_name) - $arrival_ss}]
      if {abs($error) < $memory_balance_step} {
        continue
      }

      # Feed the buffer from the nearest tree net that arrives at the new time
      set input [$buffer findITerm A]
      set target [expr {[clock_arrival_ff $input] + $error * $ratio}]
      lassign [$iterm getAvgXY] found x y
      set parent ""
      set parent_distance 1e30
      foreach candidate $tree_nets {
        lassign $candidate net net_x net_y net_root
        if {$net_root ne $root} {
          continue
        }
        set arrival [clock_arrival_ff [$net getFirstOutput]]
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$arrival <= $target && $arrival >= $target - $memory_clock_window && $distance < $parent_distance} {
          set parent $net
          set parent_distance $distance
        }
      }
      if {$parent eq "" || $parent eq [$input getNet]} {
        continue
      }
      $input disconnect
      $input connect $parent
      incr moved
    }
    estimate_parasitics -placement
    puts "memory_balance: round $round moved $moved clock pins"
    if {$moved == 0 && $round > 1} {
      break
    }
  }
}

# Delay memory clock pins on the routed design
# After routing, a memory whose inputs have less than the set setup slack
# while its outputs have more gets buffers in front of its clock pin, one at
# a time, while the balance of setup into and out of it still gains a
# buffer's delay and the hold slack of its inputs at FF keeps its margin.
proc delay_memory_clocks {} {
  global memory_masters memory_delay_buffer memory_delay_step memory_delay_most memory_delay_hold_keep
  global memory_balance_write_setup
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set clock_pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set inputs [memory_inputs $iterm]
      for {set count 0} {$count < $memory_delay_most} {incr count} {
        set setup_in [worst_path_slack [find_timing_paths -to $inputs -path_delay max -corner ss -group_path_count 1]]
        set setup_out [worst_path_slack [find_timing_paths -from $clock_pin -path_delay max -corner ss -group_path_count 1]]
        set hold_in [worst_path_slack [find_timing_paths -to $inputs -path_delay min -corner ff -group_path_count 1]]
        if {$setup_in eq "" || $hold_in eq ""} {
          break
        }
        if {$setup_out eq ""} {
          set gain [expr {$memory_balance_write_setup - $setup_in}]
        } else {
          set gain [expr {($setup_out - $setup_in) / 2.0}]
        }
        if {$setup_in >= $memory_balance_write_setup || $gain < $memory_delay_step || $hold_in < $memory_delay_hold_keep} {
          break
        }
        insert_buffer -buffer_cell $memory_delay_buffer -load_pins $clock_pin \
          -buffer_name memory_clkdelay -net_name memory_clkdelay_net
        incr added
        puts [format "memory_balance: %s delayed, setup in %.1f out %s, hold in %.1f" [get_full_name $clock_pin] \
          $setup_in [expr {$setup_out eq "" ? "none" : [format %.1f $setup_out]}] $hold_in]
      }
    }
  }
  puts "memory_balance: $added delay buffers on memory clock pins"
}
