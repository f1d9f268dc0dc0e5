Integrated placement of every level
===================================

The three levels were first placed together from one working tree after the
slice and switch core had each been closed on its own. The switch band had
become 130 um wide, so each slice gathers its 1,300 switch-facing pins into
the inner 60 um of its south edge. All runs below time setup at SS with ideal
clocks, 5% derates and 35 ps of uncertainty, and none times hold.

Insert loop
-----------

With the pins gathered, the slice placed at -518.3 ps. Every failing path was
the insert loop of port 1's sequencer, for example::

  Startpoint: g_port[1].u_sequencer.entry[20][6]
  Endpoint:   g_port[1].u_sequencer.entry[19][21]
    _076889_/Y (OA331x2)   156.37   477.15
    _076890_/Y (OA332x1)   191.34   703.61
    _076891_/Y (OA332x2)   139.23   842.85
    ...                            1560.96   data arrival time
                                   -518.26   slack (VIOLATED)

The chain of OA332 cells is a ripple compare of the tick. Synthesis had built
it to meet the full period with its own wire estimate, which left nothing for
the longer wires of the new placement. The synthesis script now gives the
sequencer's entry registers a margin of 250 ps, which builds the compares in
parallel. The same netlist size then placed at -26.6 ps, and the loop left
the list of failing paths.

Port gates
----------

The top around the 130 um band placed at -130.8 ps. All 16 failing paths ran
from the core reset synchronizer's second stage through the TREADY and TVALID
gates to the stream pins, across half the 497 um die. Two more synchronizers
of the core reset now gate the west and east ports from beside their pins.
A copy may release a cycle apart from the partitions' reset, which no port
can see, because each port stays closed until its slice reports its free
list built about 66 cycles later. An assertion in psc_top checks that no
slice reports built within eight cycles of the release. The top then placed
at +53.3 ps.

Budgets by route length
-----------------------

The slice's remaining misses started at its read_grant_* inputs, against an
input budget of 400 ps. The placed top showed 170 to 190 ps from the switch
core's clock pin to those inputs, because the route only crosses a 10 um
channel. The budgets between a slice and the switch core are now 300 ps for
the sender, 50 ps for the route and 770 ps for the receiver (820 ps output
and 350 ps input delay). Signals to and from the top's own logic keep 400 ps
and 870 ps.

==========  ===================  ===================  ===============================
Level       Before               After                Worst path after
==========  ===================  ===================  ===============================
psc_slice   -26.6 ps, -0.238 ns  -23.5 ps, -0.039 ns  read_grant_valid[1] to a link
                                                      list count, 3 endpoints
psc_switch  +19.3 ps             +43.5 ps             met
psc_top     +53.3 ps             -2.1 ps, -0.002 ns   within 3 ps of met
==========  ===================  ===================  ===============================

The final figures come from `make build/psc_top/3_place.odb check-floorplan`
at commit 48fc824, with the floorplan check passing at every level (11, 10
and 12 items). The top's small miss follows from the slice's new views. Hold,
the clock trees and routing were not run, and the switch band's routing (R15
of the design review) is still open.
