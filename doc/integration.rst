Itapua-PSC integration notes
============================

Itapua-PSC is delivered as one hard macro, psc_top, which contains four port
slices and the switch core as hardened partitions. You connect eight MACs,
one APB3 master, two clocks, two resets and the scan pins. The behaviour at
these pins is given in the Itapua-PSC interface specification, and these
notes give what you need to place, power and time the macro in a chip. The
die's size and the partitions' places are derived in the specification,
sections "Sizes and margins" and "Die arrangement", and the LEF abstract
of the build that you integrate gives them exactly.

Pins and layers
---------------

Every pin of the macro stands on its west, east or south edge, and the
supply pins stand on M7 over the whole die.

============================  =====  ===========  ==============================================
Pins                          Count  Edge, layer  Position
============================  =====  ===========  ==============================================
Streams of ports 0 to 3       1,224  west, M2     straight across the edge margin from the pin
                                     and M4       of the slice that serves the port
Streams of ports 4 to 7       1,224  east, M2     as on the west edge
                                     and M4
APB, core_clk, apb_clk,       111    south, M5    within 30 um of the middle of the edge
resets, scan, test_mode
VDD and VSS                          M7           straps over the whole height of the die
============================  =====  ===========  ==============================================

Slice *n* serves ports 2\ *n* and 2\ *n*\ +1. u_slice0 and u_slice1 stand on
the west edge, upper and lower, and u_slice2 and u_slice3 on the east edge,
so each port's streams enter beside the slice that stores its frames. The
exact position of every pin is in the LEF abstract.

The macro uses M1 to M7. Its abstract blocks every one of these layers over
the whole area of the macro, so your wires can cross it only above M7.

Partition pins
~~~~~~~~~~~~~~

You need the partitions' pins only if you time or check the macro by its
hierarchy.

==============  ===============================  ============  =================================
Level           Pins                             Edge, layer   Position
==============  ===============================  ============  =================================
psc_slice       streams                          west, M2      along the street
                                                 and M4
psc_slice       pins facing the switch core      east, M2      y 0.5 to 80.5 um
                                                 and M4
psc_slice       clock, reset, scan, test mode,   east, M2      y 81.0 to 83.0 um
                clock-gate force, arrival tick   and M4
                and status
psc_switch      pins facing the slices           west and      where each slice pin lands
                                                 east, M2, M4  across the channel
psc_switch      core_clk, core_rst_n, scan,      west, M4      y 0.5 to 3.82 um, under the 
                test_mode, clock_enable_force                  facing pins of u_slice1
==============  ===============================  ============  =================================

The slice's edges and positions are given in its own coordinates,
with the die edge on the west, and the specification lists them in full in
section "Slice floorplan".

Clocks and resets
-----------------

========  ========  ========  ===========================================
Clock     Function  Shift     Domain
========  ========  ========  ===========================================
core_clk  1.120 ns  10 ns     streams, data path, counters, arrival tick
apb_clk   10 ns     10 ns     APB slave, chain 11
========  ========  ========  ===========================================

The two clocks are asynchronous to each other. Every crossing between them
is inside the top's own logic and passes a two-stage synchronizer or a word
held across a toggle handshake, so you can treat them as asynchronous
groups. The macro contains its own clock gates and clock trees. The port
budgets below count from the mean clock arrival at the macro's registers,
not from its clock pins. The Liberty views give the insertion delay of each
tree, and your clock should reach the macro's clock pin earlier than your
own registers by that delay.

core_rst_n and apb_rst_n are active low, asserted asynchronously and
released through a synchronizer in their own domain. You can drive them
from any source and in any order in function mode. The power-up rule and
what a reset of one domain does are given in the interface specification,
section "Resets". In test mode the synchronized resets are held released, so
the reset pins reach only their synchronizers.

Timing budgets
--------------

The constraints of the macro are those of the specification, and every
hand-off view is timed with them.

======================  ==========================================================
Item                    Value
======================  ==========================================================
Uncertainty             setup 35 ps, hold 8 ps, in both modes
On-chip variation       5% early and late derate on cell and net delays
Setup                   timed at SS (0.63 V, 100 C)
Hold                    timed at SS and FF (0.77 V, 0 C)
Pin drivers and loads   every input driven by BUFx2_ASAP7_75t_R, 5 fF on every
                        output
======================  ==========================================================

An input delay is the time that your side takes from the clock edge to the
macro's pin, and an output delay the time that your side needs from the pin
to the next edge. The macro meets the rest of the cycle.

=============================  =========  ===========  ============
Ports                          Clock      Input delay  Output delay
=============================  =========  ===========  ============
Ingress and egress streams     core_clk   560 ps       560 ps
APB                            apb_clk    4.0 ns       4.0 ns
Every pin in scan shift        its clock  4.0 ns       4.0 ns
=============================  =========  ===========  ============

The stream budget leaves half of every core_clk cycle to the logic and
wires outside the macro. Ingress TREADY and egress TVALID also follow
core_rst_n through a combinational path, which closes the ports from the
edge at which the reset is asserted.

The constraints have these exceptions, each with its reason in the SDC:

* Each reset pin is bounded by one period of its clock inside the macro and
  has no hold check.
* Paths between core_clk and apb_clk are bounded by one core_clk period and
  have no hold check.
* scan_out has no timing in function mode, where nothing samples it.

The SDC files call a procedure of the sign-off installation
(at_mean_arrival), which gives each delay the clock options that count it
from the mean clock arrival at the registers. Where your flow does not have
it, you must give these options yourself.

Power grid
----------

The top's grid has M5 straps over its own rows and an M6 and M7 mesh over
the whole die. Over each slice the top lays M6 straps of both rails of its
own, every 2.7 um, which pick up the slice's M5 straps and join the M7
mesh; the mesh picks up the switch core's M6 straps on M7. The macro's supply pins are the M7 straps, 0.544 um
wide and running north to south over the whole die, each net every 10.8 um
and the two nets 5.4 um apart. Connect your grid to them from M8.

The static IR-drop limit is 2% per rail, and the levels share it.

==========  ===========  ============  ==============
Level       Layers       Supply pins   IR-drop share
==========  ===========  ============  ==============
psc_top     M1 to M7     M7            0.8%
psc_slice   M1 to M5     M5            1.2%
psc_switch  M1 to M6     M6            1.2%
==========  ===========  ============  ==============

The top's own figure rests on a model: the sign-off command takes each
slice's power on one line across its middle and reads 1.18% on VDD and
0.98% on VSS, and the project's model, which spreads each slice's current
along its straps, reads 0.38% and 0.24% (``make distributed-drop``). The
drop of your own grid up to the M7 straps adds to these, so the macro
meets 2% only if you deliver the supply at the straps without drop of your
own. The analysis takes 5 mW for every 256x128 memory and 2 mW for every
1R1W memory, 208 mW for the 56 memories in all.

Scan
----

There are twelve chains. You shift them with scan_en and test_mode high and
both clocks at 100 MHz, chain 11 on apb_clk and the others on core_clk. The
chains are stitched during layout, which sets their lengths. The lengths
below are those of the present netlists, and both revisions have the same
chains. An inverting chain gives at scan_out the complement of the bit
shifted in.

=========  ===========  =========  =====  ==========
Chains     Level        Clock      Flops  Polarity
=========  ===========  =========  =====  ==========
2n         slice n      core_clk   5,707  inverting
2n+1       slice n      core_clk   5,706  true
8          switch core  core_clk   1,681  inverting
9          switch core  core_clk   1,680  true
10         top          core_clk   3,675  inverting
11         top          apb_clk    61     inverting
=========  ===========  =========  =====  ==========

A shift of every chain through the laid-out netlists of all three levels
passes (``make scan-shift``).

Revisions
---------

Two revisions are delivered, because the functional ECO awaits the approval
of its quality-of-service model. They have the same pins, registers, layout,
clock trees and scan chains, and differ only in how a frame's class sets its
rank in the egress sequencers. The base revision ranks every class by
itself, so the eight classes are served in strict priority. The ECO
revision serves classes 0 to 5 together at rank 0 in order of arrival tick,
and classes 6 and 7 stay strictly above them at ranks 1 and 2. The
interface specification, section "Revisions", gives the order that you see
at an egress.

The rank comes from a class-to-rank table of tie cells at the head of each
of the four insert paths of a slice. The ECO swaps 12 of the 24 ties of each
table in place, 48 cells in a slice, and routes their nets again. No cell
moves, and the switch core and the top's own logic do not change.

==================  ================================  =================================
File                Base                              ECO
==================  ================================  =================================
Slice GDS, netlist  base slice                        48 ties swapped, their nets routed
and SPEF                                              again
Slice LEF and       base slice                        same pins and outline, the same
Liberty                                               arcs at the pins
Switch core         base switch core                  the base's, handed off once
Top GDS             base top with base slices         base top with ECO slices merged
Top LEF, netlist,   base top                          the base top's
SPEF and SDC
Top Liberty         base top over the base slices'    base top over the ECO slices'
                    views                             views
==================  ================================  =================================

The ties sit between registers, so the slice's views do not change at its
pins. In the present build the ECO slice's and the base slice's Liberty
views are identical, and so are the two tops' Liberty views.

Hand-off files
--------------

``make handoff`` writes every hand-off file from the checkout and the
installed tools. None of them is committed.

=====================================  ================================================
Folder                                 Level
=====================================  ================================================
``build/handoff/base/psc_slice``       port slice
``build/handoff/base/psc_switch``      switch core, used by both revisions
``build/handoff/base/psc_top``         the macro
``build/handoff/eco/psc_slice``        port slice with the functional ECO
``build/handoff/eco/psc_top``          the macro with the ECO slices
=====================================  ================================================

Each folder holds the files below, named after the level's cell.

======================  ==========================================================
File                    Contents
======================  ==========================================================
LEVEL.gds               layout, with the cells' and partitions' layouts merged
LEVEL.lef               abstract, the same at every corner
LEVEL.ss.lib, .tt.lib,  timing model of function mode at each corner, from one
.ff.lib                 layout session per corner
LEVEL.v                 netlist after layout, with scan and the clock trees
LEVEL.ss.spef, .tt,     parasitics of the final extraction
.ff.spef
LEVEL.func.sdc,         constraints of function mode and scan shift
.shift.sdc
SHA256SUMS              checksums of the files above
======================  ==========================================================

The kit has one extraction rules file, so the three SPEF files of a level
are one and the same extraction, written under each corner's name, and no
corner scaling is applied. The corners differ only in the cells' and the
partitions' Liberty. The Liberty views cover function mode only. Time scan
shift with the netlist, the SPEF and the shift-mode SDC. The timing models
leave out exceptions that name a pin to pass through or to end at, such as
the false path to scan_out, so at those pins they are tighter than the SDC.

The memories have no layout and stay empty boxes in every GDS, so you must
merge their layouts before DRC and LVS of the chip.

A level's folder is written only when every file is there and not empty.
Otherwise the step names each missing file, leaves no folder and fails. At
present the slice's routes have faults and no extraction in either
revision, so ``make handoff`` fails at the slices' SPEF. ``make -k
handoff`` still writes the folders of the switch core and of the two tops.
Until the slice is extracted, its Liberty views and those of the top rest
on the slice's placement estimates. The design is not yet signed off at
every level, and the README lists what is open.

Estimates
---------

The memories have a typical-only, abstract timing model (218 ps clock to
output, 50 ps setup and hold), used at every corner with a 10% derate. The
figures below rest on it and are estimates.

============================================  ======================================
Figure                                        Why
============================================  ======================================
Every setup and hold slack of the slice, and  paths into and out of the memories
of the top through the slices
Minimum clock period in the slice's and the   includes the slice's memory paths
top's Liberty views
Latency of 16 cycles                          the RAM reads of two steps fit one
                                              cycle only by the model
Hold buffering at the memory inputs           from the model's 50 ps hold time
============================================  ======================================

The switch core has no memories, so its timing and views do not rest on the
model. The memories' power in the IR-drop analysis is the specification's
assumption, not a figure of the memory model.
