# Synthesis of one level

lassign $argv level out threads vts
set sources [lrange $argv 4 end]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(FLOW_HOME)]} {
    set platform $env(FLOW_HOME)/platforms/asap7
}
file mkdir $out
puts "synthesis of $level into $out, threshold flavours $vts"

# Read the slow corner, cells first so that picoseconds are the unit
set libraries {}
foreach vt $vts {
    foreach group {SIMPLE INVBUF AO OA} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

# Read the layers, sites and macro outlines for the wire estimate
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
read_lef $lefs

# Keep to cells that placement and scan can use
# DFFHQx4 has no scan twin, and the kit's scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHLx* DLLx*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Keep every register under its RTL name and polarity
# The sign-off comparison with the RTL pairs registers by name, so none may be merged or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Read the RTL, with the hardened partitions as black boxes at the top
if {$level eq "psc_top"} {
    read_rtl -top $level -blackbox psc_slice -blackbox psc_switch {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Leave the clock tree out of the port paths
# Port delays count from the mean clock arrival once the tree is built, so neither side gains or
# loses the depth of the tree.
set_layout_estimate -figures {latency 0}

# Hold the class-to-rank tables as placed
# The functional change later edits only their tie cells, so their structure must survive synthesis.
set tables [get_cells -quiet -hierarchical -filter "is_hierarchical == 1" *u_rank_*]
if {[llength $tables]} {
    set_dont_touch $tables
}
puts "rank tables held: [llength $tables]"

# Leave room for layout on the sequencers' insert loop
# The loop cannot be pipelined, and its wires grow with the array, so synthesis builds it for 250 ps less.
set loop_registers [get_cells -quiet -hierarchical *u_sequencer.entry*]
if {[llength $loop_registers]} {
    set_path_margin -to $loop_registers 250
}
puts "insert loop registers given a margin: [llength $loop_registers]"

# Build
synthesize -provable -stages $out/stages
report_results > $out/synth_results.txt
report_results

# Write the netlist and reports
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 40 -format end > $out/synth_endpoints.txt
report_checks -path_count 10 > $out/synth_paths.txt

# Count cells by kind and threshold flavour
# Logic cells are counted as sign-off counts them, every cell but macros, buffers and ties.
set counts [dict create cells 0 logic 0 buffer 0 inverter 0 tie 0 register 0 macro 0]
set flavours [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $macros} {
        dict incr counts macro
        continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
    if {[string match TIE* $master]} {
        dict incr counts tie
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffer
    } else {
        dict incr counts logic
    }
    if {[get_property $cell is_inverter]} {
        dict incr counts inverter
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
        dict incr counts register
    }
}
set total 0
foreach count [dict values $flavours] {
    incr total $count
}
set lines {}
foreach {kind count} $counts {
    lappend lines [format "%-10s %8d" $kind $count]
}
foreach {flavour count} $flavours {
    lappend lines [format "%-10s %8d %6.2f%%" vt_$flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
set report [open $out/synth_counts.txt w]
puts $report [join $lines \n]
close $report
puts "cell counts of $level:"
puts [join $lines \n]
