# Scan flop swap

# Every plain flop becomes the scan flop of the same size and threshold. The kit's
# SDFH and SDFL have only QN, so a flop with Q gets an inverter behind it. Flops
# with an asynchronous set or reset have no scan twin and stay, and so do the
# stages of the synchronizer wrappers, whose registers carry these names.
set synchronizer_stages {*.sync_stage1* *.sync_stage2*}
set scan_twin {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

# Collect first, since swapping changes the instance list
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set synchronizer 0
  foreach pattern $synchronizer_stages {
    if {[string match $pattern [$inst getName]]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer && [regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] && [dict exists $scan_twin $base]} {
    lappend plain_flops [list $inst $base $flavour]
  }
}

set swapped 0
set inverted 0
foreach entry $plain_flops {
  lassign $entry inst base flavour
  set name [$inst getName]
  set twin [$db findMaster "[dict get $scan_twin $base]_ASAP7_75t_$flavour"]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set has_q [expr {[$inst findITerm Q] ne "NULL"}]
  set output [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]

  # Replace the instance under its own name, so that reports and the
  # equivalence check still find the register
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable

  # Restore Q through an inverter where the plain flop had one
  if {$has_q} {
    set inverter_master [$db findMaster "INVx2_ASAP7_75t_$flavour"]
    set inner [odb::dbNet_create $block "${name}_scan_qn"]
    [$scan findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block $inverter_master "${name}_scan_q"]
    [$inverter findITerm A] connect $inner
    if {$output ne "NULL"} {
      [$inverter findITerm Y] connect $output
    }
    incr inverted
  } elseif {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}

# Report what stayed plain
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [$master getName]]} {
    lappend kept "[$inst getName] ([$master getName])"
  }
}
puts "scan_swap: $swapped flops swapped, $inverted behind an inverter, [llength $kept] left without scan"
foreach line [lrange $kept 0 19] {
  puts "scan_swap:   kept $line"
}
