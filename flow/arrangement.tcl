# Die arrangement of the three levels

# Slices stand in the die's corners, u_slice0 (R0) and u_slice2 (MY) in the
# north row and u_slice1 (MX) and u_slice3 (R180) in the south row. The
# switch core is centred in the band between the rows, and the top's own
# logic takes the band's ends.
set partition_channel 10.0
set die_margin_least 5.0
set die_aspect 1.5
set slice_width 220.0

# The switch core is a short, tall band facing the slices' inner ends. Near
# 120 um its horizontal and vertical routing demand come out equal, and
# 130 um leaves each slice 60 um of edge, which its 1,300 facing pins need
# on M3 and M5 at two tracks apart.
set switch_width 130.0

# Slice ports that run to the switch core, by signal group
set switch_port_patterns {
  offer_* insert_* release_* read_request_* read_grant_* reader_ready_* lane_* deliver_*
}

# The part of the slice's south edge that faces the switch core, in the
# slice's own coordinates. Mirrored copies face it with the same stretch.
set slice_facing_switch [expr {$slice_width - ($switch_width - $partition_channel) / 2}]
