Top around the tall switch band
===============================

The top keeps its arrangement: the slices stand in the die's corners with
their bank rows on the die edge, and the switch core sits centred between
the slice rows. The band is now 130 x 59.4 um in place of 300 x 28.1 um, so
the die grows in height, and the 1.5 to 1 ratio then sets its width. The
top's own logic fills the band on both sides of the switch core.

Each run took the views of a switch core placement and of a trial slice
placement whose facing pins stand in the inner part of its south edge, on
M3 and M5 (see the record of the tall band). The trial slices are the
slice's current netlist placed by the flow, without the slice's own pin and
port-flop work.

=========================  ===============  ===============  ===============
Figure                     Band of 300 um   Band of 120 um   Band of 130 um
=========================  ===============  ===============  ===============
Slice                      219.9 x 123.1    219.9 x 116.6    219.9 x 116.6
Switch core                300.0 x 28.1     120.0 x 64.8     130.0 x 59.4
Die                        460.08 x 306.72  492.16 x 328.05  484.06 x 322.65
Partitions' origin         4.75, 4.32       21.17, 4.32      16.85, 4.32
Widest channel             9.98 um          9.98 um          9.98 um
Top's own cells            2,624 um2        2,628 um2        2,645 um2
Setup WNS after placing    -2.3 ps          -96.9 ps         -130.8 ps
Setup TNS after placing    -0.002 ns        -1.56 ns         -1.57 ns
=========================  ===============  ===============  ===============

Sizes are in um, and every die is 1.500 to 1. With the slice's height
unchanged at 123.1 um the die at 130 um would be 503 x 336 um, 20% more area
than the band of 300 um needed. The floorplan check passes on both placed
tops, with a new test that the switch core faces all four slices across a
channel of at most 10 um. A copy of the top with the switch core moved 30 um
west and 12 um north fails that test while the older channel test still
passes it.

At 130 um all 16 failing endpoints are the gated port outputs
(ingress TREADY and egress TVALID), from the second stage of the core reset
synchronizer through its test-mode bypass to the gates at the die edges:

::

   u_control.u_core_reset_sync.sync_stage2$_DFF_PN0_/QN  145.1  145.1
   _20186_/Y (OA222x2_ASAP7_75t_L)                         89.3  333.9
   remap4391/Y (AND2x4_ASAP7_75t_L)                        36.8  632.2
   egress0_tvalid (output)               525.00  655.78 -130.78 (VIOLATED)

The synchronizer's flop drives an INVx1 and the bypass gate before a chain
of seven buffers, and the flow's repair may not resize that flop. The path crosses half
the die, so the taller band adds to it. At 120 um the worst endpoints were
instead slice inputs, as that trial slice's views asked for them. The
switch core's grants arrive at the slices at 170 to 190 ps, inside their
share of 250 ps plus 150 ps of route.

The views are those of placed partitions with ideal clocks. Clock tree,
hold, routing and the top's power grid drop were not run.
