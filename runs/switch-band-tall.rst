Switch core as a tall band at the slices' inner ends
====================================================

The band of 300 x 28.1 um missed setup by 261 ps and overflowed 428,312
gcell edges in a trial global route. Two causes stood behind this. The read
grants took over 30 logic levels from their state back to their state, and
every lane bit ran most of the band's width on a horizontal layer, against
about 1,800 horizontal tracks.

Read-grant and concentrator logic
---------------------------------

The worst placed path ran from ``u_grant.granted`` through the bank
clash test, the round-robin picks, ``won`` and the frame move into
``u_grant.current``, 45 cells and 1,305 ps. The RTL was reshaped without a
change in any cycle:

* ``won`` selects last. Both outcomes of every egress (a grant and no
  grant, each with the new request already queued) are formed from early
  signals, and ``won`` drives one 2-to-1 select per state bit.
* Register copies in one-hot form start the match: ``source_onehot`` for
  ``current.source``, ``bank_onehot`` for the beat's bank, and ``blocked``
  for the banks read in both of the last two cycles.
* The round-robin order is a matrix computed from the pointer register, so a
  pick is one AND-OR deep after the requests. The frame-start pick stays
  one-hot and takes the head and tag by AND-OR.
* The frames-under-way count selects one of four precomputed sums.
* Each concentrator picks its first and second offer one-hot from the same
  order matrix, and the descriptor select is an AND-OR of eight offers.
* The crossbar reduces the eight lanes of each half of the die to one beat
  per egress before the halves meet, so one beat per egress crosses the
  middle of the band (1,024 wires, the least the traffic needs).

After each change the lockstep run compared every egress port in every cycle
with the first accepted RTL (commit 184308c) on the sustained workload, in
the two-state simulator: 21,837 cycles and 114,304 egress beats, no
difference. As a check of the check, a copy of the first accepted RTL with
TLAST of egress 5 held low was compared too, and the run failed at cycle
254 on egress 5. The synthesized switch core was proved equal to the
changed RTL. The switch unit testbench passed all seven of its tests, both in
four-state simulation and in the two-state simulator. Synthesis of the changed RTL estimated -28 to -11 ps
before any repair, where the old RTL gave -26 ps and placed at -261 ps, so
the gain shows only in placement.

Band size from track demand
---------------------------

Every run below places the synthesized netlist of the reshaped RTL (29,693
cells before scan) with the flow's placement script, and a trial global
route of that placement gives the overflow.

Each slice has about 1,300 pins facing the switch core, and the switch core
has about 4,200 um2 of cells with scan, which at 54% need 7,800 um2. The
horizontal demand across the middle of the band is set by the crossbar: 512
half-beat bits cross each way, plus about 1,000 wires from the
concentrators and read grants. The band's horizontal layers (M2, M4, M6)
have 25.9 + 20.8 + 15.6 = 62.3 tracks per um of height. Horizontal wire
length grows with the stretch of slice pins that the band faces and the
capacity with the band's height, so at a fixed area the horizontal usage
grows as the square of the band's width, and the vertical usage falls as
its square.

The first trial at 158 um wide came out at about 97% horizontal and 64%
vertical, which puts the two equal at 158 x (64 / 97)^(1/4) = 142 um. A
second trial at 126 um read 82% and 70%, which moves that point to
126 x (70 / 82)^(1/4) = 121 um, with both at about 76%. At 120 um each
slice faces (120 - 10) / 2 = 55 um of band, where its 1,300 pins fit only
on M3 and M5 (48.6 vertical tracks per um) at one track apart. The detailed
route below shows that pins one track apart cannot be reached, so the flow
takes 130 um, whose 60 um per slice hold the pins at two tracks apart, and
a height of 7,800 / 130 = 59.4 um.

The slice floorplans of these trials were made from the slice's current
netlist with its pins on M3 and M5, one track apart for the widths up to
126 um and two tracks apart at 130 um, in the arrangement's stretch. The
switch pins take the layer of the slice pin that they face.

=======================  ============  ============  ============  ============  ============
Figure                   300 um (old)  158 um        126 um        120 um        130 um
=======================  ============  ============  ============  ============  ============
Band                     300 x 28.1    158 x 49.1    126 x 66.5    120 x 64.8    130 x 59.4
Place density            0.62          0.62          0.62          0.58          0.58
Setup WNS after placing  -261.4 ps     +22.0 ps      +14.1 ps      +23.0 ps      +13.2 ps
Setup TNS after placing  -294.8 ns     0             0             0             0
Horizontal usage         104 to 158%   93 to 100%    77 to 86%     76 to 83%     77 to 85%
Vertical usage           40 to 57%     61 to 67%     70%           72 to 73%     69 to 70%
Gcell edges over         428,312       45,827        2,935         2,276         11,803
=======================  ============  ============  ============  ============  ============

A trial of 120 um with the pins of the earlier pin script gave 1 gcell edge
over, and the run with the final pin script 2,276, so at 74 to 77% average
usage the overflow depends on where the placement happens to crowd. The
report of the 120 um run:

::

   M2              261503        197509           75.53%             2 /  0 / 796
   M4              269760        224053           83.06%             2 /  0 / 699
   M6              175560        145690           82.99%             1 /  0 / 780
   Total          1310839       1006873           76.81%             5 /  1 / 2276

The router's own estimate still puts most of the band above what detailed
routing can fill: 90.8% of the die, and 156% at the tightest spot.

The slice's facing pins come in bus order, so the bits *i* of its four
lanes stand about 80 um apart. A trial slice pin script put the four lanes'
bits and the two delivered beats side by side, bit by bit, on M3 at the
slice's inner end. It helped less than the arithmetic promised, because the
lane nets still spread about 40 um each (85 mm in all, at both widths) and
the offers, the crossbar selects and the grant logic take as much again:

=========================  ============  ============  ============
Figure                     120 um        158 um, bits  120 um, bits
                                         interleaved   interleaved
=========================  ============  ============  ============
Setup WNS after placing    +23.0 ps      -9.9 ps       -24.1 ps
Horizontal usage           76 to 83%     86 to 92%     72 to 81%
Gcell edges over           2,276         31,117        27
=========================  ============  ============  ============

At 120 um the interleaved order takes the overflow from 2,276 to 27 edges,
for one endpoint 24 ps short, and at 158 um it does not save the wider band.
It mixes the two ports' pins along the stretch, which works against the
slice keeping each port's pins and flops together, so it stays an option
for the slice's pin plan and is not in the flow. The band's width, not the
pin order, is what brings the switch core within reach of global routing.

Detailed routing
----------------

A trial detailed route of the 120 um placement, with the clock still
ideal, does not close. Its first pass left 403,380 violations, the first
repair 227,066, mostly shorts on every layer, and the router then stopped
with the report that the layout does not close.

The same netlist in a band of 120 x 89.6 um, 38.9% utilization, reads 60%
in global routing and converges in detail: 125,226 violations after the
first pass, then 2,062, 1,252 and 1,105, and between 400 and 650 from the
sixth repair on. It was stopped at the thirteenth with 409. Every one of
those lies within 10 um of the north or south edge, between pins that stand
on neighbouring M3 tracks, so the inside of the band routes and the pins
need two tracks of pitch. On M3 and M5 at two tracks, 24.3 pins fit into
each um of edge, and a slice's 1,300 facing pins with the strap keep-outs
need about 60 um, which makes the band about 130 um wide.

A band of 120 x 75.6 um, 46.1% utilization, reads 66% in global routing
with no edge over, but in detail it fell only from 63,255 to between 11,678
and 13,392 violations, half of them inside the band, and the router stopped
after eight rounds with the report that the layout does not close.

=========================  ============  ============  ============
Figure                     53.8%         46.1%         38.9%
=========================  ============  ============  ============
Band                       120 x 64.8    120 x 75.6    120 x 89.6
Global route usage         76.8%         66.2%         60.0%
Gcell edges over           2,276         0             0
Detailed route left        227,066       13,392        409, at pins
=========================  ============  ============  ============

The switch core at the specification's 54% therefore does not route with
the interfaces it has, in any of the shapes tried. It needs more area than
54% gives, or narrower lanes and offers across the band, and either is a
change of the architecture.

Cost at the slice
-----------------

With its facing pins gathered into the inner 55 um at one track apart, a
trial placement of the slice (its current netlist, not its final floorplan)
reached -466.2 ps, with 158 of 495 failing endpoints on ``lane_data``
outputs. With the pins in the inner 60 um at two tracks apart it reached
-77.1 ps, with 152 failing endpoints, the worst on outputs to the switch
core such as ``read_request_head`` (-73.6 ps). The slice's own work on port
flops beside their pins was in neither trial. The band's width therefore has
to be settled together with the slice's pin plan.

Not run
-------

Clock tree, hold, the routed timing and the switch core's sign-off checks
were not run. The figures are at placement, with ideal clocks at SS, and the
memories play no part in this level.
