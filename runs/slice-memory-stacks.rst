Slice memories in stacks at the slice's ends
============================================

The plan puts the two link RAMs and four descriptor RAMs of a slice in the
logic band under the bank row. At the planned 23,000 cells (about 3,300 um2
of cells with scan), a slice 182 um wide at 56% is 99 um tall, so the band is
15 um tall. The link RAM (fakeregfile_64x64) is 8.36 x 28 um and the
descriptor RAM (fakeregfile_32x46) 6.08 x 16.8 um, so neither stands upright
in that band.

Turning them on their side (R90) was tried first, on one descriptor RAM in a
40 x 30 um trial floorplan. Their supply pins are horizontal M4 stripes,
which then run parallel to the M5 straps, and the grid generator made no via:

::

   [WARNING PDN-0232] The grid "mem - u_r" (Instance) does not contain any shapes or vias.
   [WARNING PSM-0038] Unconnected shape on net VDD at (25.888um, 10.096um) - (25.984um, 15.984um), layer: M4.
   [ERROR PDN-0233] Failed to generate full power grid.

So every memory stands upright, stacked above the street: two descriptor
RAMs and the link RAM of a port, with their pins facing a channel beside the
bank row. The first synthesis came out at 55,310 cells and 8,384 um2 with
scan, so the 56% target sets the height (123.1 um) and the street is 39 um.
The street is held to at least 32 um, because the 612 stream pins enter
there on the west edge, one to an M4 track, and every east-west wire of the
slice crosses there.

The stacks first stood in a middle column between port 0's and port 1's
bank pairs, facing a common 7 um channel. Port 0's stack then faced east,
away from its own banks, and every wire of its link list had to leave
through the street and come back west. Global routing showed the router
crossing pair 1's right bank on M2 and M4, where it has no tracks, and the
source port missed by 250 ps. With each port's stack at its own end of the
slice, facing an 8 um channel next to its own banks, the misses fell to the
output ports:

==============================  ===================  ==================
Figure                          Middle column        Stacks at the ends
==============================  ===================  ==================
Slice                           219.9 x 123.1 um     219.9 x 123.1 um
Bank channels                   15.6 um              13.3 um
Utilization                     56.0%                56.0%
Setup WNS, TNS after placement  -252.7 ps, -24.4 ns  -56.8 ps, -0.8 ns
Failing endpoints               not counted          38
Insert loops (port 0, port 1)   not timed alone      +106.8, +122.7 ps
Global route, gcell edges over  34,527               51,209
==============================  ===================  ==================

Slacks are at SS with ideal clocks, 5% derates and 35 ps of uncertainty.
Both layouts still overflow in global routing: nets between channels cross
the banks, which block M1 to M4, instead of taking the street. The worst
edge is 5 tracks over with the stacks at the ends. This is open; keeping
unrelated logic out of the bank channels is the next thing to try. Detailed
routing was not run.
