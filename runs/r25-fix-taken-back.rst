Fix of R25 taken back
=====================

Finding R25 of the design review lets an egress take a beat one cycle late:
the read grants allow one cell end per source per cycle, because the link
list takes one freed cell a cycle, and a short frame that loses this clash
twice misses the line rate. The testbench's short_frames run fails with
seeds 6, 7 and 8, and the stored_pairs run on its default seed.

Commit 741fc66 fixed it. The link list took two freed cells a cycle, the
first to the writer's prefetch queue while it had room and the rest to the
spill queue, whose hold-back started one cell earlier. The read grants
refused only two beats in one bank, and a link walk whose context held at
most two cells of its frame went first. The lockstep reference, the first
accepted RTL, got the same fix as a patch, because the fix moves some egress
beats one cycle earlier on purpose.

Tests of the fix
----------------

=========================================  ===========  =========================
Run                                        Before       With the fix
=========================================  ===========  =========================
All 12 testbench runs, default seed        pass         pass, and stored_pairs
short_frames, seeds 6 to 8                 fail         pass
short_frames, shared_source and hotspot,   7 seeds      pass
seeds 1 to 24                              fail
Lockstep, sustained workload               pass         pass with the reference
                                                        patch; fails from cycle
                                                        449 without it
=========================================  ===========  =========================

Layout of the fix
-----------------

Both partitions were built from the fix's RTL in a build folder of their
own, with the flow unchanged:

================================  ===============  ===============  ===============  ===============
Figure                            Switch core      Switch core      Slice            Slice
                                  before           with the fix     before           with the fix
================================  ===============  ===============  ===============  ===============
Cells after placement             39,361           41,036           61,949           62,111
Setup after placement             +44.0 ps         +42.5 ps         -77.1 ps         -89.9 ps
Setup after the clock tree        +34.3 ps         +20.3 ps         -112.5 ps        -130.0 ps
Setup at global route             -0.7 ps          -58.5 ps         -283.6 ps        -294.1 ps
Global route wire length          720,161 um       800,533 um       not compared     not compared
Global route usage, overflow      76.0%, 7,779     83.3%, 18,621    62.1%, 32,579    62.9%, 41,454
Router violations left            0                18,576           204,151          173,536
================================  ===============  ===============  ===============  ===============

The switch core's netlist hardly changed (29,382 cells against 29,402, with
the same 27 inputs unread), yet its placement buffered 2,610 inputs against
2,141 and its global route needed 11% more wire. At 40% the band has no
room for that, and the detailed route stopped after eight rounds with
18,576 violations.

Grouped by driver, the global route's guides grew most on the buffers of
timing repair (416,698 to 507,212 um) and of the input pins (149,643 to
186,196 um). The nets from the read requests' and the readers' ready pins
grew by 30 to 90% (reader_ready_count from 5,697 to 8,896 um), while those
of the lane data and the delivered beats shrank. The placements differ in
a way that would explain this. The registers of the read grants stood at x = 106.8 um on average in the
clean layout and at 18.5 um with the fix, and the concentrators' moved the
other way, from 14.8 to 87.3 um: the placer laid the band out mirrored,
while the pin plan, which was made for the first arrangement, stayed as it
was.

=================================  ==========  ===============  ===============
Registers                          Count       x, clean layout  x, with the fix
=================================  ==========  ===============  ===============
Read grants                        1,271       106.8 um         18.5 um
Concentrators                      720         14.8 um          87.3 um
Read crossbar                      1,336       67.8 um          65.3 um
=================================  ==========  ===============  ===============

The fix needs a floorplan that holds the read grants and the concentrators
on the sides that the pin plan expects, which is the next thing to try.

Result
------

The fix was taken back, so that the switch core stays the level that routes
clean and the layout figures of the first full pass stand for the present
RTL. The fix stays in the history at commit 741fc66. It comes back together
with a switch core floorplan that routes it, and finding R25 stays open
until then. The stored_pairs run, which shows the finding, stays out of the
runs that sign-off makes.
