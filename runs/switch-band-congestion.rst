Switch core band and its congestion
===================================

The switch core is a band 300 um wide between the slice rows. Its pins face
the slices' pins across the 10 um channels, in the slices' own order, and
its height follows from the 54% target: 28.1 um for 4,524 um2 of cells with
scan. The placement meets the pin plan, but global routing of that band
does not close.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              288854        458019          158.56%            58 /  0 / 195086
   M4              293488        409185          139.42%            18 /  0 / 130874
   M6              192675        305007          158.30%            10 /  0 / 122221
   Total          1421817       1496760          105.27%            86 /  3 / 448238

The cause is the read crossbar. Each of the 2,048 lane bits enters on the
north or south edge and must reach the muxes of all eight egresses, which
sit along the whole band, so it runs most of the band's width on a
horizontal layer. A band 28 um tall has about 1,800 horizontal tracks on M2,
M4 and M6 together, before cells and supply straps take their share. The
vertical layers are at 40 to 57%.

A second placement at 30% gave a band 50.2 um tall. Horizontal demand then
fits on average, but hot spots remain:

=========================  =============  =============
Figure                     54%            30%
=========================  =============  =============
Band                       300 x 28.1 um  300 x 50.2 um
Global route demand        105.3%         61.0%
Gcell edges over           448,238        60,482
Setup WNS after placement  -270.2 ps      -252.9 ps
=========================  =============  =============

Both runs faced the pins of the slices' first floorplan. With the final
slice pins the band at 54% reads 104.0% of demand, 428,312 gcell edges over
and -261.4 ps. The flow keeps the specification's 54%, and the switch core
does not route at it. A band that routes needs roughly twice the area that 54% gives, or a
crossbar whose lanes are narrowed before they spread. Either choice belongs
to the architecture, not to the floorplan.

The setup misses are in the RTL at both heights: the read grants
(u_grant) take over 30 levels of logic between registers, and the crossbar's
output registers sit far from their pins, because their 250 ps output budget
competes with a mux input that spans the band. Detailed routing was not
run.
