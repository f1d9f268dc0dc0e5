Facing field and street at global route
=======================================

The slice in columns did not route at 56% (run record "Floorplan in columns,
first build": 149,423 tracks of global overflow, 446,535 router violations).
The trials below looked for the cause. Each was placed by the flow's
floorplan and placement stages on the synthesized netlist of commit 8c6c26e
and routed globally without a clock tree by
``scripts/global_route_trial.tcl``, in a build folder of its own, from
commit 41b4756 with the change named in the table. The outcome is commit
3b8977e.

Slice
-----

==========  =====================  ======  =============================  ========  ======  ======  =========
Trial       Outline (um)           Util.   Change                         Overflow  M2      M4      Setup
==========  =====================  ======  =============================  ========  ======  ======  =========
t48         181.872 x 164.16       47.7%   utilization target 48%         63,250    74.6%   77.5%   -170.5 ps
t44         181.872 x 172.80       43.9%   target 44%                     40,887    66.4%   71.8%   -113.5 ps
t40         181.872 x 183.60       39.8%   target 40%                     26,141    56.7%   65.1%   -106.9 ps
t44d        181.872 x 172.80       43.9%   t44, placement density 0.47    41,098    66.6%   72.0%   -174.9 ps
t44w1       181.872 x 172.80       43.9%   t44, west strip one level      34,362    63.2%   69.1%   -134.7 ps
t44ns       181.872 x 172.80       43.9%   t44, no register strips        28,103    60.1%   67.0%   -322.0 ps
t44f        181.872 x 172.80       43.9%   t44, facing field 70 um        33,604    66.4%   71.6%   -131.7 ps
t30ns       181.872 x 222.48       29.9%   target 30%, no strips          4,319     33.2%   46.5%   -6.3 ps
t40f90      181.872 x 183.60       39.8%   t40, field 90 um, no strips    6,752     50.0%   60.0%   -79.8 ps
t44f80      181.872 x 172.80       43.9%   t44, field 80 um, no strips    9,642     55.5%   63.9%   -55.6 ps
fp          207.792 x 172.80       35.6%   t44f80, channels 18.5 um       4,272     46.0%   57.1%   -140.3 ps
==========  =====================  ======  =============================  ========  ======  ======  =========

Overflow is the global router's total in tracks, M2 and M4 the usage of
their capacity, and setup the worst slack on the global routes without a
clock tree. Trials t44fs (field 70 um, strips at 30% density, 38,543),
t44fd (field 70 um, density 0.47, 34,499), t48fd (48%, field 70 um, density
0.51, 53,306) and t48w1 (48%, one-level west strip, 49,117) are left out of
the table because they changed nothing that the others do not show.

Two detailed routes of the trials, run for a few rounds at five threads each,
confirmed what the global routes showed: t44 stood at 219,530, 281,675 and
147,550 violations after its first three rounds and t40 at 170,738,
198,827, 486,337 and 220,702 after four, with the violations gathered in the
same places.

Lowering the utilization alone did not cure the slice. At 40% the overflow
still gathered in three places. The largest was a band 40 um deep behind
the east edge, over the field of 1,302 facing pins (45 um tall, 29 pins a
micron). The slice can leave that edge only on M2 and M4, which give about
33 tracks a micron after the router's adjustments, so the pins alone took
almost all of them, and the nets that fan out from the field overflowed M3
and M5 too. The switch core, with 21 pins a micron on each edge and M6 as
well, routes. The second was the west register strip. It held 1,519
registers, the egress FIFOs among them, because TREADY reaches them within
three levels of logic, so all their wires crossed the strip's east side. The
third was the mouths of the bank channels. Lowering the placement density
did not help (t44d), which shows that the wires, not the cells, overflowed.

A facing field of 80 to 90 um with no strips brought the slice within reach
(t40f90, t44f80), and a field of 45 um routed only at 30% (t30ns). The
slice now stands 172.8 um tall so that its street holds a field of 80 um
with 4.7 um to spare, and its bank channels widen to 18.5 um so that the
slices fill the width of the 1.5:1 die. The register strips are gone.

Switch core
-----------

==========  ==================  ======  ===========================  ========  ======  ======  =========
Trial       Outline (um)        Util.   Facing fields                Overflow  M3      M5      Setup
==========  ==================  ======  ===========================  ========  ======  ======  =========
s162        66.204 x 162.00     39%     70 um                        71,384    90.3%   89.4%   -215.7 ps
s196a       54.648 x 196.56     39%     90 um                        116,048   88.0%   89.5%   -107.2 ps
s196b       106.488 x 196.56    20%     90 um                        8         44.4%   42.1%   +9.7 ps
fp          106.164 x 179.28    22%     80 um                        6         46.6%   43.6%   -15.7 ps
==========  ==================  ======  ===========================  ========  ======  ======  =========

Every bit of the read crossbar joins a north slice's pin at height *y*
above the centre line with the mirrored south slice's pin at *y* below it,
so the switch core's vertical wires grow with the field's height, and a
narrow core overflows M3 and M5 (s162, s196a). At 106 um wide it routes
with room to spare. The switch core now stands 179.28 um tall, its fields
of 80 um facing the slices', and its clock, reset, scan and test pins stand
on its west edge on M4 below u_slice1's field.

First build and the small RAMs
------------------------------

The flow's build of trial fp (commit 3b8977e) routed the switch core clean
(setup +26.6 ps, hold +12.7 ps) and the top's global route trial on the
partitions' abstracts had no overflow. The slice's first global route after
the clock tree overflowed by 14,582 tracks, and its detailed route
fell from 78,934 violations to about 12,000 in ten rounds and then stalled
(11,856 after round 20), so it was stopped. The violations gathered over
port 1's link RAM and the mouth of bank channel 3 (x 152 to 192 um, y 24 to
96 um), where the RAM's own logic met the fan-out of the facing field. The
small RAMs then stood over the middle 60% of the street with their pins
toward the pin ends.

==========  ====================================================  ========  =========
Trial       Small RAMs                                            Overflow  Setup
==========  ====================================================  ========  =========
fp          middle 60%, pins toward the ends                      4,272     -140.3 ps
v1          middle 40%, pins toward the ends                      4,515     -85.3 ps
v2          middle 60%, pins toward the middle                    4,901     -98.3 ps
v5          middle 40%, pins toward the middle                    1,890     -137.3 ps
==========  ====================================================  ========  =========

Only both changes together helped at global route. In v5 the crowded spot
moves 30 um west, away from the facing field, and is weaker. The slice was
built again from v5 (commit 24cce99). Its global route after the clock tree
overflowed by 5,904 tracks (was 14,582), but the detailed route fell only
to 22,105 violations in eight rounds, and the router rested. The
violations gathered at the mouth of bank channel 3 and in the 9.4 um pockets
between the small RAMs that now face each other. The route had no
extraction, so the slice's views rest on placement estimates.

Further trials, each placed, given its clock tree and routed globally with
the routing stage's repairs, did not find a better floorplan:

==========  ====================================================  ========
Trial       Change from v5                                        Overflow
==========  ====================================================  ========
v6          channels also hold the read select (fan-out of one)   9,100
vc          controls below the facing field, not above            17,697
vd          as vc, small RAMs over the middle 50%                 13,953
ve1         channels of 14.8 um and a column of 14.688 um free    39,626
            of banks at the east end, with fp's small RAMs
ve2         as ve1, with v5's small RAMs                          32,431
sg          scan chains ordered by clock gate                     9,481
==========  ====================================================  ========

Overflow is that of the routing stage's first global route, after the clock
tree, against 5,904 for v5. In ve1 and ve2 the placement also missed setup
by 490 and 344 ps, and hold after the tree by 241 and 217 ps, so they were
stopped in detailed routing. The slice takes about 6,500 hold buffers after its clock tree and 9,100 after
the repairs at global route, 1,861 of them at the scan inputs and 3,573 in
chains behind those. Ordering the chains by clock gate (sg) left the count
at 6,696, so the scan inputs' hold time, and not the skew between gated
branches, sets it. The slice remains unrouted, and the floorplan of v5 is
the one in the repository.

Sign-off of the build
---------------------

Sign-off ran on a clean checkout of commit 33807c4 whose ``build`` links to
the build of 24cce99 (the layout inputs are the same): whole runs of the
switch core, the slice and the ECO slice with ``--record``, and the top and
the ECO top in groups, all but the deck checks, with the top's DRC in a run
of its own. The top's LVS was not run, because the slices' layouts hold
shorts and open nets. The GDS of the partitions had to be streamed again
first: ``make`` of the views does not stream the GDS, and a first switch
core run compared the new database with the GDS of the old outline and
failed its DRC on 2,260,040 missing shapes.

Switch core, whole run, signed off (setup +34.8 ps at SS, hold +14.0 ps
at FF, static drop 0.23% on VDD and 0.25% on VSS, DRC and LVS clean,
mutants 29 of 30 and 18 of 20)::

  PASS  lvs          7 of 7 items passed
  PASS  slack        30 of 30 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS psc_switch: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Slice, whole run, every failure on the pending list::

  SIGNOFF OPEN psc_slice (not signed off): 13 passed; open: mutants, routing,
    power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
    constrained, exceptions
  OPEN  lvs       fail shorts: 196 shorts; fail opens: 25 of 76249 nets open
  OPEN  routing   3 of 30 items passed: 25 of 76,247 signal nets open and
                  24,839 markers in 25 rules
  OPEN  parasitics  SS.spef line 1518599, syntax error
  OPEN  drc       3 of 9 items passed, on 76 of the die's 378 windows
                  (M4.S.2 288, V4.S.1-2-3 133, M5.S.2 66, M3.S.6 33, M4.AUX.3 3,
                  M2.S.6 1)
  OPEN  mutants   22 of 30 caught (2 others proved equivalent)

Top, in groups::

  SIGNOFF FAIL psc_top (not signed off): 22 passed; failed: routing, record;
    open: mutants, slack, levels, goals; not run: drc, lvs
  OPEN  slack     fail setup/func/SS: -0.13162 ns, egress1_tready to
                  u_slice0/egress1_tready; 399 of 13976 endpoints miss
                  fail removal/shift/SS: -0.081492 ns, core_rst_n to
                  u_control.u_core_reset_sync.sync_stage2
  FAIL  routing   nothing fails under the pending row psc_top:routing

The top's own routing is clean, so its pending row for the shorts at the
switch core's control pins is removed, and its record figures were taken
into ``runs/signoff.csv`` from this run. Power is 6.70 mW of the top's own
cells at TT and the static drop 0.39% against 0.8%.

ECO slice (``make eco`` on the slice of 24cce99): 48 tie cells swapped, 0
moved, proved equal to the patched RTL; its route of the changed nets
reworked the base's violations and left 20,782. The ECO top's run in groups
ended in SIGNOFF FAIL: it passed every check that the top passes, failed
slack on the same paths as the top, caught 24 of 30 mutants of the ECO RTL,
and could not judge three checks. Its frozen check refused to compare the
base top's database with itself, because the ECO top has no database of
its own, so cells added and moved were not measured there, and power, drop
and levels wanted the ECO slice's whole run, which had not finished::

  SIGNOFF FAIL psc_top_eco (not signed off): 21 passed; failed: mutants,
    frozen, power, ir, slack, levels, goals, record; not run: drc, lvs
  FAIL  frozen    run frozen.start is the final layout itself

The ECO slice's whole run ended in SIGNOFF FAIL with 15 checks passed,
frozen (6 of 6 items) and the goals of cells added and moved (0 of 150 and
0 of 400) among them. It failed the checks that the base slice fails, for
the same unfinished routes (LVS 154 shorts and 14 open nets), and caught
21 of 30 mutants of the ECO RTL. The top's DRC run had not finished when
this record was written::

  SIGNOFF FAIL psc_slice_eco (not signed off): 15 passed; failed: mutants,
    routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
    electrical, sdc, constrained, exceptions

Cost
----

The slice misses the starting utilization of 56% and the switch core that
of 54%, and the die grows past the area goal of 150,000 um2 (the figures
are in the specification, section `Sizes and margins`). The outline keeps
its 1.5:1 aspect and its channels of at most 10 um.
