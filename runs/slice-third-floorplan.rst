Slice stream pins over the channels, and turned banks
=====================================================

The slice at 56% on M1 to M5 had missed its route twice: with the pins on
the west edge (428,159 router violations) and with the stream pins north
over the banks and the switch pins south under each port (204,151). This
record holds the third attempt and a probe of a fourth, both on the netlist
of the present RTL, and the cut counts that explain why neither helps.

Where the overflow is
---------------------

The congestion report of the present layout's global route, drawn by
``scripts/congestion_map.py`` (5 um bins, north at the top, the bank row from
39 um up):

::

   horizontal:
     118.2 |  oo   ooo..oOo   oo.  .oo   o.  .oOo   oo. |
      98.5 | ...   ooo.oOOo . oo..  o..  ooo.ooOo   o.  |
      39.4 |   .....      .....       ...      ...o..   |
      34.5 |  OooOO#OOOo.O#o..o      ....ooOO#####OoOo  |
      19.7 |      .OOOOoooo.             .ooOOOOo..     |
       0.0 |  o#O..OOOoo.oo.              ooOOOOo.o#Oo  |
   vertical:
      44.3 |   ooOoo      OO#OO      ooooo      OO##O   |
      39.4 |   ooOOo      ####O      OOoOO     .O###O   |
      34.5 |   .O##O      OOOOo      ooooo     .####o   |

The street under the banks runs short of horizontal tracks in the middle of
each port's half, the channel mouths run short of vertical tracks, and the
tops of the channels run short of horizontal tracks. The last comes from
the stream pins: a pin over a bank can only drop on M5, so its global route
runs down over the bank to the street and up the channel again. The guide of
egress0_tdata[0] goes from the pin at x = 0.5 um down M5 to y = 38 um, along
the street to x = 16 um, and up M5 to the output flop at (22, 108) um.

``scripts/street_cuts.tcl`` counts the nets whose global route crosses a
vertical cut on M2 or M4 below the banks:

==========  ======  ===================  ============  =========  ==============
Cut         Nets    Unnamed logic        Repair        Bank read  Reader flops
                                         buffers       data
==========  ======  ===================  ============  =========  ==============
x = 55 um   1,270   455                  361 + 45      249        101
x = 165 um  1,310   411                  370 + 56      201        216
==========  ======  ===================  ============  =========  ==============

The street is 39.12 um tall, which gives 1,086 M2 and 815 M4 tracks, or
1,453 after the routing stage's adjustments (M2 0.3, M4 0.15). The nets that
cross one cut fill about 90% of them, before any net of the logic that
stands there. The bank read data alone is 512 nets a port, which must meet
the two lanes of 128 bits between the port's two channels. The lane select
is already split by bank pair (design review, R21), and each pair still
sends two lanes of 128 bits, so no split of the select lowers that count.

Stream pins over the channels
-----------------------------

The third attempt put each port's stream pins on the M5 tracks over its two
channels, two tracks apart and clear of the straps, so that each pin drops
straight onto its flops at the channel's top. The rest of the flow was
unchanged.

====================================  =========  ===========  =================  ===========
Run                                   Overflow   Edges short  Setup at global    Detailed
                                                              route              route
====================================  =========  ===========  =================  ===========
Stream pins over the banks (present)  32,579     7,394        -283.6 ps          204,151
Stream pins over the channels         47,904     6,712        -520.4 ps          not run
====================================  =========  ===========  =================  ===========

The tops of the channels cleared, but the street under port 1 grew worse,
and the whole overflow rose by half. The channel mouths are as full as
before. The run was stopped before detailed routing.

Turned banks
------------

Turned by 90 degrees, the banks would stand in rows across the slice with
horizontal channels between them, and every bus would run on M5 over them.
A probe placed one fakeram_256x128 turned R90 in a 120 x 60 um floorplan,
with each of its 267 pins wired to a buffer and nothing else in the way.
With the bank's origin off the M5 grid no pin had an access point
(DRT-0073). On the grid, the router left 616 violations after four rounds
(268 shorts, 200 metal spacing, 67 corner spacing, 67 end of line, 13 cut
spacing), because a pin on M4 at a horizontal edge can be left only by a
wrong-way M4 stub inside the bank's obstruction. Turned banks also give
their M4 supply stripes the direction of the M5 straps, so that no strap
would cross them. The floorplan keeps the banks upright.

Result
------

Three floorplans of the slice at 56% on M1 to M5 have missed the route. The
cause is the bank row, which leaves horizontal tracks only in the 39 um
street, and the slice's east-west traffic, which needs about as many
tracks as the street has. The flow keeps the second floorplan, whose
detailed route leaves 204,151 violations, and the slice's routing stays in
the pending list with that figure (design review, R21).
