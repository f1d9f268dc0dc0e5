# Flat timing of the core

set started [clock seconds]
set project [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}
proc say {text} {
  puts [format "flat_timing: %4d s: %s" [expr {[clock seconds] - $::started}] $text]
}
proc fail {text} {
  lappend ::failures $text
  say "FAIL $text"
}
proc give_up {text} {
  fail $text
  say "FAIL ([llength $::failures] failed)"
  exit 1
}
proc need {path} {
  if {![file readable $path]} {
    give_up "missing $path"
  }
  return $path
}

set build $project/build
set output [setting FLAT_BUILD $build/flat]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set corner [setting CORNER ss]
set mode [setting MODE func]
set parasitics [setting PARASITICS spef]
array set corner_tag {ss SS ff FF tt TT}
if {![info exists corner_tag($corner)]} {
  give_up "CORNER must be ss, ff or tt, not '$corner'"
}
if {$mode ni {func shift}} {
  give_up "MODE must be func or shift, not '$mode'"
}
if {$parasitics ni {spef placement none}} {
  give_up "PARASITICS must be spef, placement or none, not '$parasitics'"
}
set tag $corner_tag($corner)
set in_openroad [expr {[info commands read_lef] ne ""}]
file mkdir $output

# Choose each level's netlist and parasitics
set levels {psc_top TOP psc_slice SLICE psc_switch SWITCH}
foreach {level key} $levels {
  if {$parasitics eq "spef"} {
    set signoff_out [setting SIGNOFF_OUT_$key $build/signoff/$level]
    set netlist($level) [setting NETLIST_$key $signoff_out/layout/final.v]
    set spef($level) [setting SPEF_$key $signoff_out/parasitics/$tag.spef]
  } else {
    set placed($level) [setting PLACED_$key $build/$level]
    set netlist($level) [setting NETLIST_$key $placed($level)/3_place.v]
    set spef($level) [setting SPEF_$key $output/estimate/$level.spef]
  }
}

# Read the corner's cells of all three thresholds and the memories
say "reading the $tag libraries"
set memories {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib.gz] {
      if {![string match "*250407*" $file]} {
        read_liberty [need $file]
      }
    }
  }
  read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib]
}
foreach master $memories {
  read_liberty [need $platform/lib/NLDM/$master.lib]
}

# Read the abstracts, which OpenROAD links against
if {$in_openroad} {
  read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    read_lef [need $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
  }
  foreach master $memories {
    read_lef [need $platform/lef/$master.lef]
  }
}

# Estimate one level's wires from its placement and stop. The kit has one
# set of wire values, so the result serves every corner. Clock nets are
# estimated like signal nets, since a placed level has no tree and its
# clocks stay ideal.
if {[info exists ::env(ESTIMATE)]} {
  set level $::env(ESTIMATE)
  if {![info exists placed($level)]} {
    give_up "ESTIMATE names a level of placed netlists: psc_top, psc_slice or psc_switch, with PARASITICS placement"
  }
  if {!$in_openroad} {
    give_up "estimating wires needs OpenROAD's read_def and estimate_parasitics"
  }
  if {$level eq "psc_top"} {
    read_lef [need $placed(psc_slice)/views/psc_slice.lef]
    read_lef [need $placed(psc_switch)/views/psc_switch.lef]
  }
  read_def [need $placed($level)/3_place.def]
  source $platform/setRC.tcl
  file mkdir [file dirname $spef($level)]
  say "estimating the wires of $level from $placed($level)/3_place.def"
  estimate_parasitics -placement -spef_file $spef($level)
  say "wrote $spef($level)"
  exit 0
}

# Check the inputs and the level of each parasitics file
set constraints [need $project/constraints/psc_top.$mode.sdc]
foreach {level key} $levels {
  need $netlist($level)
  if {$parasitics eq "none"} {
    continue
  }
  set header [open [need $spef($level)]]
  set text [read $header 4096]
  close $header
  if {![regexp {\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} {
    give_up "$spef($level) has no SPEF header"
  }
  if {$design ne $level} {
    give_up "$spef($level) holds the parasitics of $design, not $level"
  }
  set divider($level) /
  regexp {\*DIVIDER\s+(\S)} $text -> divider($level)
}
if {$parasitics eq "spef"} {
  say "$corner $mode: extracted parasitics, clocks propagated"
} elseif {$parasitics eq "placement"} {
  say "ESTIMATE ONLY: wires estimated from placement, clocks ideal. This is no sign-off result."
} else {
  say "ESTIMATE ONLY: no wires at all, clocks ideal. This is no sign-off result."
}

# Link the top over both partitions' netlists
foreach {level key} $levels {
  say "reading $netlist($level)"
  read_verilog $netlist($level)
}
if {$in_openroad} {
  link_design -hier psc_top
} else {
  link_design psc_top
}

# Check the link. Taps and fill have no timing view and no pins. OpenROAD's
# hierarchical link names each further copy of a module after its instance.
set copies {u_slice0 psc_slice u_slice1 psc_slice u_slice2 psc_slice u_slice3 psc_slice u_switch psc_switch}
foreach {instance master} $copies {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0} {
    fail "the top has no instance $instance"
  } elseif {[get_property $cell ref_name] ni [list $master ${master}_$instance]} {
    fail "$instance is a [get_property $cell ref_name], not a $master"
  } elseif {![get_property $cell is_hierarchical]} {
    fail "$instance found no netlist of $master"
  }
}
set leaf_cells 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_cells
  if {[get_property $cell liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $cell]] > 0} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
say "psc_top holds $leaf_cells leaf cells"
if {[llength $unlinked]} {
  fail "link incomplete, [llength $unlinked] connected cells without a timing view: [lrange $unlinked 0 4]"
}
if {[llength $failures]} {
  give_up "the design did not link"
}

# Read each level's parasitics, the top first, since each partition's nets
# join the top's at the partition pins. Follow each file's divider while it
# is read, because a flat layout's extraction writes names that hold a slash.
proc read_parasitics {file divider args} {
  if {$divider ne "/"} {
    sta::set_path_divider $divider
  }
  read_spef {*}$args $file
  if {$divider ne "/"} {
    sta::set_path_divider /
  }
}
if {$parasitics ne "none"} {
  say "reading $spef(psc_top) for the top"
  read_parasitics $spef(psc_top) $divider(psc_top)
  foreach {instance master} $copies {
    say "reading $spef($master) for $instance"
    read_parasitics $spef($master) $divider($master) -path $instance
  }
}

# Read the constraints. With a tree, the port budgets count from the mean
# clock arrival, which the constraints measure as they are read.
if {$parasitics eq "spef"} {
  set ::clock_tree_built 1
}
say "reading $constraints"
if {[catch {read_sdc $constraints} message]} {
  puts $::errorInfo
  give_up "the constraints could not be read: $message"
}
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
}

# The top's constraints leave the memories to the slice's own, which derate
# their typical-only view by 10% at every corner. Repeat that derate here,
# since the memories are timed inside the flat design.
set memory_cells [get_lib_cells [lmap master $memories { string cat "*/" $master }]]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# Count the drivers whose wires are missing. A driver that has no load, such
# as an unused memory output or an adder's spare carry, needs none.
proc loads_of {name} {
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $driver] != 1 || [llength $net] != 1 || $net eq "NULL"} {
    return $loads
  }
  set driver [get_full_name $driver]
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_full_name $pin] ne $driver && ![get_property $pin is_hierarchical]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}
set unannotated 0
set dangling 0
set missing {}
if {$parasitics ne "none"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set partial 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {$section eq "partial" && [regexp {^ (\S+)} $line -> name]} {
      lappend missing "$name (partly)"
    } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
      set name [string trim $line]
      if {[loads_of $name] == 0} {
        incr dangling
      } else {
        incr unannotated
        lappend missing $name
      }
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    give_up "the parasitics were read, but their annotation could not be reported"
  }
  set unannotated [expr {$unannotated + $partial}]
  say "$unannotated loaded drivers without parasitics ($partial partly), $dangling more without loads"
  if {$unannotated > 10} {
    give_up "$unannotated loaded drivers lack parasitics, such as [lrange $missing 0 4]"
  }
}

# Time the design
say "timing"
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]]

# Find the worst paths that leave or enter each partition
proc worst_of {delay pins} {
  set worst ""
  if {[llength $pins] == 0} {
    return $worst
  }
  foreach end [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc shown {slack} {
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}
set crossing_rows {}
set leaving_pins {}
set crossing_setup ""
set crossing_hold ""
foreach {instance master} $copies {
  set outputs [get_pins -quiet -filter "direction == output" $instance/*]
  set inputs [get_pins -quiet -filter "direction == input" $instance/*]
  set leaving_pins [concat $leaving_pins $outputs]
  set row [list $instance]
  foreach pins [list $outputs $inputs] {
    foreach delay {max min} {
      set slack [worst_of $delay $pins]
      lappend row [shown $slack]
      if {$slack eq ""} {
        continue
      }
      if {$delay eq "max" && ($crossing_setup eq "" || $slack < $crossing_setup)} {
        set crossing_setup $slack
      }
      if {$delay eq "min" && ($crossing_hold eq "" || $slack < $crossing_hold)} {
        set crossing_hold $slack
      }
    }
  }
  lappend crossing_rows $row
}

# Write the report
set report_file $output/${corner}_$mode.txt
set report [open $report_file w]
puts $report "Flat timing of psc_top, corner $tag, mode $mode"
puts $report ""
if {$parasitics eq "spef"} {
  puts $report "Parasitics: extracted, one file for each level. Clocks: propagated."
} elseif {$parasitics eq "placement"} {
  puts $report "ESTIMATE ONLY. Parasitics: estimated from each level's placement. Clocks: ideal."
} else {
  puts $report "ESTIMATE ONLY. Parasitics: none, wires are ideal. Clocks: ideal."
}
puts $report "Constraints: $constraints, with the memories derated by 10%"
foreach {level key} $levels {
  puts $report "$level netlist: $netlist($level)"
  if {$parasitics ne "none"} {
    puts $report "$level parasitics: $spef($level)"
  }
}
puts $report "Leaf cells: $leaf_cells"
puts $report ""
puts $report [format "%-22s %12s %12s" "" setup hold]
puts $report [format "%-22s %12.1f %12.1f" "worst slack (ps)" $setup_slack $hold_slack]
puts $report [format "%-22s %12.1f %12.1f" "total negative (ps)" $setup_total $hold_total]
puts $report [format "%-22s %12d %12d" "failing endpoints" $setup_failing $hold_failing]
if {$parasitics ne "none"} {
  puts $report ""
  puts $report "Loaded drivers without parasitics: $unannotated, drivers without loads: $dangling"
  foreach name [lrange $missing 0 19] {
    puts $report "  $name"
  }
}
puts $report ""
puts $report "Worst slack across partition boundaries (ps)"
puts $report [format "%-10s %14s %14s %14s %14s" instance "leaving setup" "leaving hold" "entering setup" "entering hold"]
foreach row $crossing_rows {
  puts $report [format "%-10s %14s %14s %14s %14s" {*}$row]
}
close $report

# Append the worst paths
proc heading {file text} {
  set report [open $file a]
  puts $report "\n==== $text\n"
  close $report
}
set path_options {-group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1}
set full_options {-fields {slew cap fanout} -format full_clock_expanded}
foreach {delay title} {max setup min hold} {
  heading $report_file "20 worst $title paths of each group"
  report_checks -path_delay $delay {*}$path_options -format end >> $report_file
  report_checks -path_delay $delay {*}$path_options {*}$full_options >> $report_file
}
foreach {delay title} {max setup min hold} {
  heading $report_file "20 worst $title paths from a partition to the top or another partition"
  report_checks -path_delay $delay -through $leaving_pins {*}$path_options -format end >> $report_file
  report_checks -path_delay $delay -through $leaving_pins {*}$path_options {*}$full_options >> $report_file
}

# Judge the slack
if {$setup_slack < 0} {
  fail [format "setup slack %.1f ps at %d endpoints" $setup_slack $setup_failing]
}
if {$hold_slack < 0} {
  fail [format "hold slack %.1f ps at %d endpoints" $hold_slack $hold_failing]
}

# Print the summary
set memory "?"
if {![catch {open /proc/self/status} status]} {
  regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
  close $status
  set memory [format "%.1f GB" [expr {$peak / 1048576.0}]]
}
set verdict [expr {[llength $failures] ? "FAIL ([llength $failures] failed)" : "PASS"}]
set kind [expr {$parasitics eq "spef" ? "extracted" : "ESTIMATE ($parasitics)"}]
say [format "%s %s %s: setup %.1f ps, hold %.1f ps, across partitions %s / %s ps, %d unannotated, %d s, %s: %s" \
  $corner $mode $kind $setup_slack $hold_slack [shown $crossing_setup] [shown $crossing_hold] $unannotated \
  [expr {[clock seconds] - $started}] $memory $verdict]
say "report in $report_file"
exit [expr {[llength $failures] > 0}]
