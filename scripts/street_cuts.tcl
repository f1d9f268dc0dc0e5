# Nets across a vertical cut in a global route

# Read the database with its route guides, and the cut from the environment
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M2 M4"}]
set below [expr {round($::env(BELOW_Y) * $dbu)}]

# Name a net by the module of its driver, or by its pin
proc driver_group {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "pin [regsub {\[\d+\]$} [$bterm getName] {}]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return "memory [regsub -all {\[\d+\]} [[$iterm getMTerm] getName] {[]}]"
      }
      if {[regexp {^(g_port\[\d\]\.u_\w+(\.u_\w+)?)} $name -> module]} {
        return [regsub -all {\[\d+\]} $module {[]}]
      }
      if {[regexp {^_\d+_$} $name]} {
        return "unnamed logic"
      }
      return "unnamed [regsub {\d+$} $name {}]"
    }
  }
  return "undriven"
}

# Count, for each cut, the nets with a guide across it on the given layers
foreach cut $::env(CUTS_X) {
  set cut_dbu [expr {round($cut * $dbu)}]
  array unset groups
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set across 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] in $layers && [$box xMin] < $cut_dbu && [$box xMax] > $cut_dbu && [$box yMax] <= $below} {
        set across 1
        break
      }
    }
    if {$across} {
      incr count
      set group [driver_group $net]
      if {[info exists groups($group)]} {
        incr groups($group)
      } else {
        set groups($group) 1
      }
    }
  }
  puts "street_cuts: x = $cut um, $count nets on $layers below $::env(BELOW_Y) um"
  set ranked [lsort -integer -decreasing -index 1 [lmap {name value} [array get groups] {list $name $value}]]
  foreach entry [lrange $ranked 0 9] {
    puts [format "street_cuts:   %5d %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
