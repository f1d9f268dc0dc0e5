Rebuild, slice trials and the top's power grid
==============================================

Every level was built again from the committed files of commit 528936a on
a new machine, into an empty build folder, at four threads. The switch
core's DEF came out byte for byte the one that passed sign-off on the
checkout of 33807c4 (SHA-256 f394c193...), and the slice's detailed route
again left 21 violations at the north-east corner of port 1's link memory
(run record "Memory clocks, delay cells and the slice's route"), so the
layout steps repeat exactly across machines at a fixed thread count.

Commit 528936a extracts routes with faults at the routing stage too, so
the timing ECO now runs on the slice: it buffered 233 ports again and
took the slice's setup at SS from -53.0 ps to -33.0 ps in the flow's own
timing.

Commit 1c0d7b7 streams GDS without time stamps. Two streams of the switch
core's layout are now equal byte for byte, so a level rebuilt unchanged
keeps the GDS that its own sign-off judged, which the top's check of the
levels compares.

Slice trials
------------

Three changes aimed at the slice's open items were each tried on a
build folder of its own, from the same synthesis, through detailed
routing. None of them is in the design: each made the route worse.

=====  ====================================================  =================================================
Trial  Change                                                Detailed route
=====  ====================================================  =================================================
B      a partial placement blockage of 40% within 6 um of    stopped at 2,071 violations, gathered at the mouth
       each link memory's far upper corner (the placer left  of bank channel 0 (x 20 to 35 um, y 88 to 93 um);
       it empty), and clock clusters of 20 um and 16 sinks   setup -66.7 ps after routing
       in place of 40 um and 24 (R34)
D      the blockage of B with the former clusters, and the   stopped at 10,182, at port 1's link memory's pin
       link and descriptor memories shifted by up to 1.06    side and top (x 138 to 148 um, y 27 to 33 um)
       um so that both rails' M5 straps reach every point
       of their supply stripes within 2.95 um (R33)
E      D with a bound of 75 ps on the clock slew at the      its clock tree stage gave the same slack as D to
       registers in the clock tree builder (R34)             0.1 ps; stopped before routing ended
F      the memory shift of D alone                           4,517 after 19 rounds; stopped
=====  ====================================================  =================================================

The router's reports of B name the bank channel's mouth, where the
smaller clusters put more clock buffers and the hold cells of the bank
memories' write data. D and F show that the pocket between port 1's
descriptor memory B and its link memory, 9.40 um wide, has no room to
spare: narrowed by 0.42 um it held thousands of violations. The slice keeps
the layout of 528936a, and R32 (the corner), R33 (the ground drop at port
1's descriptor memory B) and R34 (the clock slew of the clock gates' leaf
nets) stay open. The trials' commits are not on the main line.

The top's power grid
--------------------

Sign-off read the top's static drop at 3.83% on VDD and 2.00% on VSS,
against 0.8% (R35). The same solver, run by hand on the top's floorplan with
each slice at its 119.7 mW, the kit's resistances and the top's M7 supply
pins as sources, gave 3.82% and 2.00% at the same places, and its
currents showed where they come from: the solver takes a partition's power
at the middle of each of its supply pin shapes. The slice's supply pins are
its M5 straps, each the slice's full height, so the whole 119.7 mW entered
on one line across the middle of the slice, and crossed up to 5.4 um of a
0.12 um strap to the nearest M6 strap of its rail. The slice's cells draw
their current over the whole slice.

The project's check ``make distributed-drop`` (``scripts/distributed_drop.py``)
runs the same solver on the same layout with copies of the partitions'
abstracts whose supply straps are cut into pieces of 5.4 um, so that each
slice's current enters along its straps. With the pieces left whole
(``DROP_SEGMENT=0``) it reads the judged model and fails, as sign-off does.

Each grid below was laid on the top's floorplan, with the partitions' views
from placement, 119.7 mW for each slice and 5 mW for the switch core:

=========================================================  ===============  ===============
Grid                                                        Whole straps     Straps in pieces
                                                            VDD / VSS        VDD / VSS
=========================================================  ===============  ===============
M6 and M7 mesh at 10.8 um (as built before)                 3.82% / 2.00%    0.52% / 0.80%
M6 and M7 mesh at 5.4 um                                    1.99% / 1.51%    0.13% / 0.40%
M6 at 2.7 um everywhere, M7 at 10.8 um                      1.29% / 1.25%    0.08% / 0.22%
M6 at 2.7 um over each slice, mesh at 5.4 um                1.04% / 0.75%    0.07% / 0.15%
M6 at 2.7 um over each slice, mesh at 10.8 um (chosen)      1.18% / 0.97%    0.08% / 0.07%
=========================================================  ===============  ===============

With the straps whole, the figure turns on how near an M6 strap of each
rail passes to the slice's middle line: the slices' M6 straps at offsets
of 0.5 to 0.9 um and widths of 0.544 and 0.8 um gave the worse rail 0.92%
to 1.18%, while the other fell as low as 0.52%. No grid tried took both
rails under 0.8% in that model, while every denser grid met it with margin
once the current was spread.

The mesh at 5.4 um over the whole die was built through routing: it
routed clean, but the stream inputs into the slices' clock gates came out
2.5 ps short of setup. The chosen grid (commit 55a5445) lays the top's own
M6 straps of both rails over each slice at 2.7 um, tied to the slice's M5
straps and to the M7 mesh at 10.8 um, and leaves the rest of the die as it
was. Its build routed clean with 21.4 ps of setup and 5.0 ps of hold in
the flow's timing.

Sign-off of this build
----------------------

The switch core and the slice ran whole, with ``--record``, on a clean
checkout of commit 1c0d7b7, whose partitions are the build of 528936a. The
switch core signs off again::

  SIGNOFF PASS psc_switch: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  figures: power_mw=11.668 setup_slack_ns=0.034813 hold_slack_ns=0.013966

The slice's timing ECO on its faulty routes took its output misses from 34
of up to 31.8 ps to 2 of 9.6 ps, but its route of the changed nets reopened
the corner of port 1's link memory::

  SIGNOFF FAIL psc_slice (not signed off): 19 passed; failed: drc; open:
    mutants, routing, ir, lvs, slack, clocks, electrical
  OPEN  lvs       37 shorts
  OPEN  slack     fail output_setup/func/SS: -0.009636 ns, lane_data[53];
                  2 of 1116 endpoints miss
  OPEN  routing   153 markers, 85 shorts; 137 at x 145 to 156 um,
                  y 24 to 33 um
  OPEN  ir        fail drop/VSS: 2.1089 % (at most 1.2), 14.8 mV at
                  g_port[1].u_sequencer.u_ram_b.u_regfile
  FAIL  drc       fail rule/M3.S.6: 1 at (152.45, 28.06); rule/M4.S.2: 2 at
                  (153.3, 28.28); the deck ran on 76 of 378 windows
  OPEN  mutants   24 of 30 caught (3 others proved equivalent)
  figures: power_mw=119.89 setup_slack_ns=-0.009636 hold_slack_ns=0.007487

The DRC markers lie in the corner whose router violations the pending list
holds; the list now names them too.

The top ran in three runs on a clean checkout of commit 523244b: all
checks but power, drop, levels, DRC and LVS in one; DRC in a second; power,
drop and levels, once the slice's run had ended, in a third::

  SIGNOFF PARTIAL psc_top (not signed off): 21 passed; open: mutants,
    slack, goals
  OPEN  slack     fail min_period/func/SS: -0.000947 ns, u_slice0/core_clk
  figures: setup_slack_ns=0.005542 hold_slack_ns=0.008326
  PASS  drc       the deck ran on 407 of the die's windows
  PASS  power     4 of 4 items passed; power_mw=496.53
  OPEN  ir        fail drop/VDD: 1.1827 % (at most 0.8), 8.28 mV at u_slice2
                  fail drop/VSS: 0.97529 % (at most 0.8), 6.83 mV at u_slice0
  OPEN  levels    fail psc_slice: build/signoff/psc_slice/report.json says
                  FAIL

LVS of the merged layout ran in a fourth run, in 23 minutes beside other
runs; it passes, and fails only on the pending row that still named it::

  FAIL  lvs       7 of 8 items passed
                  fail pending/*: nothing fails under the pending row
                  psc_top*:lvs: remove the row
                  note: traced to their pins, and not checked inside:
                  psc_slice, psc_switch

The project's flat timing read the sign-off runs' netlists and extractions
of all three levels (``make flat-timing``, one session a corner and mode)::

  ss func extracted: setup 8.6 ps, hold 29.2 ps, across partitions 8.6 /
    48.3 ps, 0 unannotated: PASS
  ss shift extracted: setup 1844.3 ps, hold 41.6 ps: PASS
  ff func extracted: setup 232.5 ps, hold 7.5 ps: PASS
  ff shift extracted: setup 1907.4 ps, hold 8.7 ps: PASS
  tt func extracted: setup 153.4 ps, hold 18.4 ps: PASS
  tt shift extracted: setup 1884.7 ps, hold 18.7 ps: PASS

The floorplan check, the shift through all twelve scan chains, the reset
check and the SLVT share and latency (``make check-floorplan scan-shift
reset-x check-targets``) pass on this build, the floorplan check with the
missed utilizations and die area listed.

``make distributed-drop`` on the same layout and the runs' powers::

  distributed_drop: VDD 0.38% (2.65 mV) at FILLER_506_6015 (324.9720,
    136.8900), limit 0.8%, segments 5.4 um: PASS
  distributed_drop: VSS 0.24% (1.71 mV) at FILLER_471_3993 (215.7840,
    127.4400), limit 0.8%, segments 5.4 um: PASS

and with ``DROP_SEGMENT=0``, the abstracts read whole::

  distributed_drop: VDD 1.18% (8.28 mV) at u_slice2 (433.4000, 272.1600),
    limit 0.8%, segments 0 um: FAIL
  distributed_drop: VSS 0.98% (6.83 mV) at u_slice0 (107.3560, 272.1580),
    limit 0.8%, segments 0 um: FAIL

The ECO slice ran whole, with ``--record``, on the same checkout of
1c0d7b7. Its frozen check and its goals of cells added and moved pass, and
it opens the base slice's items, with the ECO route's faults at the same
corner::

  SIGNOFF FAIL psc_slice_eco (not signed off): 21 passed; failed: drc;
    open: mutants, routing, ir, lvs, slack, clocks, electrical
  PASS  frozen    6 of 6 items passed
  PASS  goals     2 of 2 items passed
  OPEN  lvs       47 shorts
  FAIL  drc       14 markers (M4.S.2, M5.S.2, V4.S.1-2-3) at x 140 to 152 um,
                  y 27 to 32 um
  OPEN  mutants   22 of 30 caught (2 others proved equivalent)
  figures: power_mw=119.89 setup_slack_ns=-0.011241 hold_slack_ns=0.007487

The ECO top, a copy of the base top's layout over the ECO slices, ran on
the checkout of 523244b in two runs, without mutants, coverage, gate-level
simulation, DRC and LVS: all it ran passes but slack (the ECO slices' views
give a minimum period 28.0 ps over 1.12 ns), the drop (the same 1.18% and
0.98%), levels, the frozen check and the goals that rest on it; power is
496.5 mW. Its frozen check, tried again with this build, still
refuses to compare the ECO top with the base top::

  OPEN  frozen    error run: frozen.start is the final layout itself

so the pending rows that name it keep their reason.

At the end, the top ran whole, with ``--record``, on a clean checkout of
commit 98c2246, whose top layout is the same::

  SIGNOFF OPEN psc_top (not signed off): 24 passed; open: mutants, ir,
    slack, levels, goals; not applicable: frozen, antenna, rebuilt,
    faults, record
