Top arrangement
===============

The top places the four slices in the die's corners and the switch core in
the band between the slice rows, each from the abstract and timing views of
its placed partition. u_slice0 (R0) and u_slice2 (MY) form the north row,
u_slice1 (MX) and u_slice3 (R180) the south row, so every bank row lies on
the die edge and every slice's stream pins on the west or east edge. The die
is sized around the partitions with a margin of at least 5 um and stretched
to 1.5 to 1.

The slice width of 220 um was chosen for that ratio. With slices 123.1 um
tall, two channels of 10 um and a switch band of 28.1 um, a die of 1.5 to 1
needs slices of about 220 um. The band then leaves 80 um at each end of the
switch core for the top's own logic. For the figures of the first synthesis:

=========================  =========================================
Figure                     Value
=========================  =========================================
Slice                      219.9 x 123.1 um
Switch core                300.0 x 28.1 um
Channels                   9.94 um across, 9.98 um between rows
Die                        460.08 x 306.72 um, 1.500 to 1
Partitions' origin         4.75, 4.32 um
Top's own cells            2,313 um2 before placement, 2,624 after
=========================  =========================================

Each die stream pin stands level with its slice's pin, on the same M4 track
where it is free. The APB, clocks, resets and test controls enter on the
south edge within 40 um of the middle, through the channel between u_slice1
and u_slice3. Scan pins sit beside the band on the side of their chain.

In the first top placement, from the views of the first partition
placements, the scan pins were on the south edge with the APB, and the
partitions' scan outputs crossed half the die to reach them (-63.1 ps in
functional mode). Beside the band they meet. With the final views the worst
path is the switch core's offer input, which its own view asks for at 198 ps:

::

   u_switch/offer_valid[4] (psc_switch)  198.04  200.36   -2.33 (VIOLATED)

=========================  ==================  ==================
Figure                     First placement     Final placement
=========================  ==================  ==================
Scan pins                  south edge          beside the band
Setup WNS                  -63.1 ps            -2.3 ps
Setup TNS                  -0.50 ns            -0.002 ns
=========================  ==================  ==================

The views are those of the placed partitions, with ideal clocks, so the
top's clock latencies and the partitions' clock pins (2,590 fF at a slice's
core_clk, all flops on one net) are not yet what the tree will give. The
top's power grid was built but not analysed for drop.
