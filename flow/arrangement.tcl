# Die arrangement of the three levels

# The slices stand in two columns, u_slice0 (R0) over u_slice1 (MX) on the
# west edge and u_slice2 (MY) over u_slice3 (R180) on the east edge, each
# with its bank row on the die's north or south edge, so that the streets of
# a column face each other across one channel. The switch core stands in the
# middle column, spanning the four streets, and the top's own logic above
# and below it.
set partition_channel 10.0
set die_margin_least 2.0
set die_aspect 1.5

# The channel between the two slices of a column is an odd multiple of
# 1.08 um, and the switch core's height a multiple of 2.16 um, so that each
# partition's M2 and M4 pins land on the top's tracks, mirrored or not.
set column_channel_y 9.72
set switch_channel_x 6.0
set switch_height 179.28

# Slice ports that run to the switch core, by signal group
set switch_port_patterns {
  offer_* insert_* release_* read_request_* read_grant_* reader_ready_* lane_* deliver_*
}

# Field of the facing pins on a slice's east edge, in the slice's frame, and
# the height of u_slice0's origin in the switch core's frame. u_slice1's top
# edge then stands one column channel lower. The slice routes its 1,302
# facing wires on M2 and M4 alone, so the field is spread over 80 um, about
# 16 pins a micron, and the switch core is as tall as two fields.
set facing_field_bottom 0.5
set facing_field_height 80.0
set switch_north_slice_y [expr {round(($switch_height + $column_channel_y) / 2 / 2.16) * 2.16}]
set switch_south_slice_y [expr {$switch_north_slice_y - $column_channel_y}]
