Bank pairs by parity in the read grants
=======================================

In the slice's floorplan in columns a bank channel is about 12 um wide, and
it has room for the wires of one read beat (Itapua-PSC design review,
finding R27). The bank pairs are now banks 0 and 2 and banks 1 and 3, and the
read grants give the two reads of a source in one cycle to banks of
different parity. The source reader has one select register and one beat
per pair, and each lane register takes the beat of its own bank's parity in
the same cycle as before.

The parity rule alone failed two runs of the design's list on the default
seed. Two more rules in the read grants followed, and the table gives each
step.

Runs
----

Each step ran every run of the design's list on the default seed. The last
one also ran seeds 1 to 24 of ``short_frames``, ``shared_source``,
``hotspot`` and ``stored_pairs``, and seeds 1 to 24 of ``workload`` and
``latency``, as did the RTL before the change.

===============================  =============  ==============  =============================
Read grants                      line_rate_pct  latency_cycles  Failing runs
===============================  =============  ==============  =============================
Before, any two banks            100.00         17              none, seeds 1 to 24 too
Parity rule alone                99.99          17              workload, short_frames
With the clash order             100.00         17              short_frames
With the start rule of two       100.00         17              none, seeds 1 to 24 too
cycles
===============================  =============  ==============  =============================

The figures of seeds 1 to 24 are the same before and after: line_rate_pct
100.00 and latency_cycles 17 on every seed.

Late beats in the workload
--------------------------

With the parity rule alone the workload reported::

  egress 1: 99.99% of line time, 1 late beats, first at cycle 2086
  egress 4: 99.99% of line time, 1 late beats, first at cycle 8434
  egress 5: 99.99% of line time, 1 late beats, first at cycle 2085

A trace of the read grants showed the cause. Egress 5 started a frame of
eight beats at source 6 beside a long frame of egress 6, one bank apart.
Egress 6 then waited a cycle for its credits, and its next beat stood on
the parity of egress 5's beat. The round robin had just moved past egress 5,
which was granted alone, so egress 6 won the clash, and egress 5 lost the
cycle. That happened twice within the frame, and its last beats came one
cycle after the MAC needed them. Egress 1 lost two cycles at source 2 in the
same way.

Two frames under way that were both granted in the last cycle have stepped
to the other parity together, so a clash always follows a cycle in which one
of them was not granted. The frame granted in the last cycle now goes first,
and the frame that waited waits one cycle more. Both cannot have been
granted, so no search is needed, and the round robin decides only where
neither was.

TREADY in the held-beats phase
------------------------------

With the clash order in place, ``short_frames`` still failed in its
held-beats phase, where 65-byte frames are written at one beat a cycle while
three egresses read stored frames of the same source::

  ingress 0: TREADY low for 0 cycles after a 129- to 144-byte frame, 5 cycles otherwise
  ingress 4: TREADY low for 0 cycles after a 129- to 144-byte frame, 10 cycles otherwise

A frame start can stand only one bank ahead of or behind a frame under way,
so its reads of bank 0 fall in the cycle next to the other frame's. Frames
of five and six beats read by two egresses then read bank 0 in two of every
three cycles, against about one in two before the change, and the writer
got too few cycles in bank 0. While a frame of the source is under way, a
frame start now waits two cycles after a read of bank 0 instead of one. The
pattern {0, 3}, {0, 1}, {2} of finding R24 needs a start one cycle after
such a gap, so the new rule refuses it as well. Worked through cycle by
cycle, the rules still let a start beside a frame read at one beat a cycle
wait at most three cycles, and back-to-back 65-byte frames beside it are
read at five beats in eight cycles, as before.

Lockstep
--------

The reference of the lockstep run takes these read grant rules as a second
patch after the one of R25. With both patches, 21,837 cycles and 114,304
egress beats were compared with no difference, the same counts as before the
change. With the patch of R25 alone, egress 4 differs from cycle 293 on.

Checks that fail
----------------

The read grants assert that two grants of a source differ in parity, and
the source reader that its two grants are in different pairs. With the old
bank rule put back in a copy of the RTL, both assertions fired in
``workload`` and ``shared_source`` (147 times each in the workload), and the
model found wrong payload at egress 0, 6 and 7.

Synthesis
---------

=======================  ===============  ===============  ===============  ===============
Figure                   Slice before     Slice after      Switch before    Switch after
=======================  ===============  ===============  ===============  ===============
Cells                    54,275           54,177           29,382           29,425
Registers                11,417           11,413           3,345            3,361
Area (um2)               19,439.0         19,418.2         3,919.4          3,941.0
Setup, layout estimate   0 ps             +2 ps            +8 ps            +5 ps
=======================  ===============  ===============  ===============  ===============

The equivalence checker proved both new netlists equal to their RTL.

Layout
------

Both partitions were built with the present flow, the RTL before the change
(the commit with the fix of R25) in a build folder of its own. The slice
places its banks in the new pairs. The switch core's band is 0.54 um taller
(80.46 um against 79.92 um), because its cells grew by 23 um2 at 40%.

================================  ===============  ===============  ===============  ===============
Figure                            Switch core      Switch core      Slice            Slice
                                  before           after            before           after
================================  ===============  ===============  ===============  ===============
Cells after placement             41,036           40,534           62,111           61,983
Setup after placement             +42.5 ps         +42.9 ps         -89.9 ps         -393.6 ps
Setup after the clock tree        +20.3 ps         +12.7 ps         not run          not run
Global route usage, overflow      83.3%, 18,621    78.2%, 20,288    not run          not run
Setup at global route             -58.5 ps         +0.6 ps          not run          not run
Router violations left            18,576           0                not run          not run
Setup after the detailed route    -59.2 ps         +5.3 ps          not run          not run
================================  ===============  ===============  ===============  ===============

The switch core routed with no violation, but a single build of a band this
full moves by more than this change, as the record "Fix of R25 taken back"
shows, so the route is not taken as the change's doing.

The slice's worst paths after placement run from four stream inputs of port
1 (ingress1_tdata[1] and [2]) to the ingress buffer, at -393.6 to -291.4 ps,
and the next endpoint is at -87.8 ps, about as before. These are the stream
paths of finding R26. The same RTL placed with the old bank order gave
-281.3 ps, on one output (egress1_tuser[5]), and -67.3 ps next. No endpoint
of the pair select or the lane registers is among the 500 worst in either
run. The floorplan check passes, with every bank across a channel from its
partner.

Not run
-------

The floorplan in columns is not built, so the channels' vertical usage with
one beat per pair is not measured. The slice was not routed.
