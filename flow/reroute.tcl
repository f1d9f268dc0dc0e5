# Reroute of the nets at the router's last violations

# Route again the nets that the router's report still names, a few rounds
# at most, each round writing its report to output_file. The router can
# stall on a handful of shorts in a crowded corner, which a fresh route of
# just those nets clears.
proc reroute_reported_nets {report_file output_file rounds} {
  global top_routing_layer route_iterations
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {![file exists $report_file]} {
      return
    }
    set names {}
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
      if {[regexp {srcs:(.*)} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.*)$} $source -> name]} {
            lappend names $name
          }
        }
      }
    }
    close $report
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      return
    }
    puts "reroute: round $round, [llength $names] nets named by the router's report"

    # Remove their wires and route them again
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $output_file \
      -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
      -droute_end_iter $route_iterations -droute_time_limit 1200 -verbose 1
    set report_file $output_file
  }
}
