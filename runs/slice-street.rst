Slice street and pins
=====================

The first full pass routed the slice on its placement floorplan: the banks
in one row along the north edge, the link and descriptor RAMs in a column at
each end, the stream pins on the west edge and the pins to the switch core
in the inner 60 um of the south edge. The street under the banks, 39 um
tall, is the slice's only place with horizontal tracks, because a bank
blocks M1 to M4 and M5 runs vertically. Global routing did not close, and
detailed routing stopped with the layout unable to close:

::

   M2              297641        308342          103.60%            11 /  0 / 66443
   M3              558650        471844           84.46%             0 / 13 / 17823
   M4              429084        420347           97.96%            12 /  0 / 59217
   M5              724075        498529           68.85%             0 /  7 / 20460
   Total          2009450       1699062           84.55%            23 / 20 / 163943
   [INFO DRT-0199]   Number of violations = 428159.

The global router put 81% of the die above what detailed routing can fill,
up to 1549% near (171.0, 49.0) um, and the detailed router stopped after
its first pass with the report that the layout does not close.

After repair on the global routes setup stood at -235 ps, and extraction
refused the layout for its shorts. Every vertical cut through the bank row
is crossed by 1,370 to 2,170 placed nets, and all of them must use the
street, which holds about 1,400 horizontal tracks once pin access and rails
take their share. The long flows were port 1's streams, whose pins stood at
x = 0 and whose banks stand at x = 110 to 203 um, and port 0's lanes,
delivered beats and offers, whose logic stands at x = 16 to 110 um and whose
pins stood at x = 160 to 220 um. A trial at 47% with a taller street still
left 33,498 gcell edges short of tracks.

Pins and memories
-----------------

Each trial below places the same slice netlist and routes it globally with
the routing stage's adjustments (M2 0.3, M3 to M5 0.15), with ideal clocks
and no repair. Two placement seeds of one variant differed by 4,000 edges
and up to 150 ps, so smaller gaps are noise.

==================================================  ===========  ====================  ===========  =========
Variant                                             Edges over   Die share over, worst Edges short  WNS
==================================================  ===========  ====================  ===========  =========
Placement floorplan                                 145,713      78%, 761%             54,505       -8.5 ps
Stream pins north over the port's banks (a)         149,818      81%, 963%             61,883       -80.5 ps
Switch pins south under the port's logic (b)        88,517       67%, 486%             40,781       -5.4 ps
(a) and (b)                                         39,036       34%, 298%             17,406       -149.2 ps
(a), (b) and the small RAMs in the street           36,751       29%, 208%             8,417        +11.4 ps
==================================================  ===========  ====================  ===========  =========

With the small RAMs at the ends of the street, the bank row spans the whole
slice, still upright in mirrored pairs, and the channels widen from 13.3 to
21.5 um. After (a) and (b) about 730 to 920 nets cross each cut. What
remains is vertical load in the channels beside the bank pin edges, about
90 nets a port between channels that the router takes straight over banks,
and hot spots in the middle of each port's logic. The flow takes all three
changes. Even so about 30% of the slice asks for more than detailed routing
can fill, and finding R21 of the design review stays open: the slice at 56%
on M1 to M5 needs a lane select local to each bank pair that synthesis keeps,
or relief on utilization or layers.

Consequences elsewhere
----------------------

* A copy of the slice mirrored east to west keeps its north and south pins
  on the top's tracks only if they are on one layer, since M3 and M5 tracks
  have offsets that no origin can match at once. The first top route
  stopped with 6,217 block pins without access (DRT-0073). The slice's
  north and south pins now use M5 alone, and the top moves each partition to
  the nearest origin at which all its pins lie on tracks.
* The stream wires run from the die edge over the slice to its north edge,
  where the top can place no buffer. In the placed top they arrived at the
  slice pins 786 to 907 ps after the clock, against 640 ps in the slice's
  constraints. Placed with 900 ps, the slice missed by 147.7 ps, because
  TVALID fans out to the enables of the ingress buffer and queue. The
  constraints now give the slice 760 ps, and the top's streams are expected
  to miss where their wires are longest.
* The switch core's pins are ordered bit by bit for its own logic and no
  longer follow the slice's order, and the top reorders the wires.
