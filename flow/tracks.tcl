# Macro origins on the routing tracks

# Move a macro from its nominal origin to the nearest one at which all
# its pins lie on the level's routing tracks, of any of a layer's track
# patterns, in the given orientation. A pin
# off its track has no access point for the router. The search steps by
# 6 nm, the finest step of the kit's track offsets, over one common period
# of the track pitches.
proc on_track_origin {master orientation x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set flip_x [expr {$orientation in {MY R180}}]
  set flip_y [expr {$orientation in {MX R180}}]

  # Collect each pin's centre with its layer's track offset and pitch
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [[ord::get_db_block] findTrackGrid $layer]
        if {$grid eq "NULL"} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$layer getDirection] eq "VERTICAL"} {
          set local [expr {$flip_x ? $width - $cx : $cx}]
          set patterns {}
          for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
            lassign [$grid getGridPatternX $index] origin count step
            lappend patterns $origin $step
          }
          lappend pins x $local $patterns
        } else {
          set local [expr {$flip_y ? $height - $cy : $cy}]
          set patterns {}
          for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            lassign [$grid getGridPatternY $index] origin count step
            lappend patterns $origin $step
          }
          lappend pins y $local $patterns
        }
      }
    }
  }

  # Search each axis for the least shift that puts every pin on a track
  set result {}
  foreach axis {x y} nominal [list $x $y] {
    set base [expr {round($nominal * $dbu)}]
    set best ""
    for {set shift 0} {$shift <= 432} {incr shift 6} {
      foreach candidate [list [expr {$base + $shift}] [expr {$base - $shift}]] {
        set off 0
        foreach {pin_axis local patterns} $pins {
          if {$pin_axis ne $axis} {
            continue
          }
          set on 0
          foreach {origin step} $patterns {
            if {($candidate + $local - $origin) % $step == 0} {
              set on 1
              break
            }
          }
          if {!$on} {
            incr off
          }
        }
        if {$off == 0} {
          set best $candidate
          break
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error "floorplan: no origin near $nominal puts every pin of [$master getName] on a track in $orientation along $axis"
    }
    lappend result [expr {double($best) / $dbu}]
  }
  return $result
}
