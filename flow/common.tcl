# Kit, corners and wire values

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set level $::env(LEVEL)
set build $::env(BUILD)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [expr {[info exists stage_corners] ? $stage_corners : "ss ff"}]}]
set project [file dirname [file dirname [file normalize [info script]]]]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth.v"}]
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/$level.func.sdc"}]
file mkdir $build/reports

set_thread_count $threads

# Read the technology, the cells of three thresholds and the memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set memory_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
foreach master $memory_masters {
  read_lef $platform/lef/$master.lef
}

# Read the partitions' abstracts at the top, one folder of views each
set partition_views {}
if {$level eq "psc_top"} {
  set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : \
    [list "$build/../psc_slice/views" "$build/../psc_switch/views"]}]
  foreach folder $partition_views {
    read_lef [lindex [glob $folder/*.lef] 0]
  }
}

# Read Liberty by corner, SS (0.63 V, 100 C) for setup and FF for hold
array set corner_tag {ss SS ff FF tt TT}
define_corners {*}$corners
foreach corner $corners {
  set tag $corner_tag($corner)
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib.gz] {
        if {[string match "*250407*" $file]} {
          continue
        }
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }

  # The memories have one typical view, used at every corner and derated in the SDC.
  foreach master $memory_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }

  foreach folder $partition_views {
    read_liberty -corner $corner [lindex [glob $folder/*.$corner.lib] 0]
  }
}

# Bar from repair the kit's weak sizes, scan and gating cells and the flops
# without a scan twin. SLVT is barred too, so that only synthesis spends the
# 28% of cells that the specification allows.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_SL}]

# Load the kit's wire values. Clock nets take M5's, because the tree runs
# there and not at the average of all layers.
proc load_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Sum the standard-cell and macro area of the netlist, taps and fill left out
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match "TAPCELL*" [$master getName]] && ![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Round up to a whole number of steps
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Keep supply pins on the grid's top layer only. The rails reach the die edge,
# since the core fills the die, and would otherwise become pins there too.
proc keep_supply_pins_on {layer} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach shape $kept {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$shape
      $bpin setPlacementStatus FIRM
    }
  }
}
