RTL mends R36 to R39 and every level laid out again
===================================================

Four defects of the RTL were mended (design review, R36 to R39), each with
a testbench run that failed on the RTL before its mend, and the slice, the
top and the ECO revision were laid out again from the mended RTL on a new
machine, at four threads. The switch core's RTL did not change, and its
layout came out byte for byte the one before (DEF SHA-256 f394c193...).

Tests and mends
---------------

=========  ===========================================  ================================================
Finding    Run that failed before the mend              Result on the RTL before the mend
=========  ===========================================  ================================================
R36        ``stored_walks``; ``random_frames`` seeds    an egress stops after exactly 8 beats of a frame
           39, 60 and 116                               of three cells or more, every seed
R37        ``third_cells`` seeds 2 to 4 (1 to 24 run)   beat 8 one cycle late, 15 of seeds 1 to 24
R38        ``core_reset_write``                         86 of 134 TICK_INTERVAL writes and 57 of 132
                                                        SNAPSHOT writes that ended with PSLVERR took
                                                        effect
R39        the control unit's testbench                 an APB reset 0.05 ns before an edge takes a
                                                        snapshot of its own
=========  ===========================================  ================================================

The first order of the link RAM's read port for R37 (commit 55daee1) left
two late beats in ``third_cells`` seed 3. A probe at the source showed a
start held in the held slot while the read port was free, and the withheld
final beat returned two cycles after the held read. Holding a start only
while a walk is owed, and adding the beat in the cycle in which the held
entry is taken, cleared seeds 1 to 24 (commit 681ab60). The smallest margin
in ``third_cells`` is 0 cycles, at beat 8.

After the mends ``make bench`` passes its 12 runs (latency 17 cycles, line
rate 100.00%) and the control unit's testbench, and ``make lockstep`` finds
no difference at any port over 21,828 cycles and 114,304 egress beats,
with the reference patch of R39 (``apb_reset_reference.patch``). The four
new tests run inside the 12 runs that the specification's limits allow.

Slice
-----

The slice synthesized to 56,493 cells. Its clock tree stage ended at -3.0
ps of setup, against -14.0 ps for the RTL before the mends on the same
machine. Its detailed route ended with no violation, where the RTL before
the mends, rebuilt here too, stopped at the same 21 violations at port 1's
link memory as before. The global route overflowed more (3,256 tracks
against 2,497), so the clean route is not a property of the floorplan that
this run can claim.

The timing ECO buffered 409 ports again and took setup in the flow's
timing from -91.9 to -22.8 ps, and its route of the changed nets stopped
at 4 shorts at the north-east corner of port 0's link memory (x 66.4 to
66.6 um, y 28.0 um) on 6 nets. A reroute of the nets that the router's
report names was tried in two places:

=================================================  =========================
Where                                              Violations after
=================================================  =========================
end of the timing ECO's own session, 3 rounds      7 (rounds of 6, 7, 9 nets)
a fresh session on the saved ECO database          0
final stage, its own session (the flow now)        0 (rounds of 6 and 1 nets)
=================================================  =========================

The final stage now runs it (``flow/reroute.tcl``). The extraction of the
final stage found no fault, so the slice's views and SPEF rest on clean
routes.

An interim layout of commit 55daee1, the first read order of R37, routed
with 2 violations and kept 2 after its timing ECO. Neither layout shows
the corner of port 1's link memory that held the earlier routes.

Small memories shifted west, trial
----------------------------------

On the RTL before the mends, the six small memories were placed 0.1 of the
slice's width further west, and the placed slice was routed globally with
``scripts/global_route_trial.tcl``, beside the same trial of the unshifted
placement:

========================  ===============  ===========================
Placement                 Overflow         Setup after global route
========================  ===============  ===========================
as built                  1,838 tracks     -137.3 ps
memories 0.1 W west       1,649 tracks     -250.1 ps
========================  ===============  ===========================

The horizontal overflow stood in a column over port 1's link memory in
both (x 140 to 160 um as built, x 120 to 140 um shifted), so it follows
that memory and its logic rather than a place on the die. The trial is not
in the design.

Top and ECO revision
--------------------

The top, built on the new slice views, routed clean with setup +2.2 ps and
hold +3.8 ps in the flow's timing, 23,804 cells. The functional ECO on the
new base swapped 48 tie cells and routed with no violation.

Sign-off of this build
----------------------

Each level ran whole with ``--record`` on a clean checkout, one after
another, with at most two runs at a time. The switch core signs off again
on the checkout of 023ec73::

  SIGNOFF PASS psc_switch: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record
  figures: power_mw=11.676 setup_slack_ns=0.034813 hold_slack_ns=0.013966

An earlier run of the switch core, on 7e1cad9, had failed its design check
with "bench/runs: 16 runs (at most 12)", which the grouping of the new
tests in 023ec73 answers.

The slice, on the checkout of 06f2e84::

  SIGNOFF FAIL psc_slice (not signed off): 19 passed; failed: routing, drc,
    lvs, slack; open: mutants, ir, clocks, electrical
  FAIL  lvs       fail pending/*: nothing fails under the pending row
                  psc_slice*:lvs: remove the row
  OPEN  clocks    fail slew/func/TT: 124.04 ps (at most 60); 1492 of 11505
                  pins over
  OPEN  ir        fail drop/VSS: 2.1089 % (at most 1.2) at
                  g_port[1].u_sequencer.u_ram_b.u_regfile
  OPEN  electrical  fail slew/func/SS: 27 pins over; worst rebuffer1029/A
                  0.3645 ns (at most 0.32)
  OPEN  mutants   fail all: 76.667 % (at least 85), 23 of 30 caught
  figures: power_mw=120.23 setup_slack_ns=0.000328 hold_slack_ns=0.008895

Its four failures are pending rows of that commit whose items now pass
(routing, DRC on the 76 windows drawn, LVS and slack); the rows are
removed. The four open items keep their rows, with this build's figures.

The top ran on the checkout of 4c06756::

  SIGNOFF OPEN psc_top (not signed off): 25 passed; open: mutants, slack,
    levels, goals
  OPEN  slack     fail setup/func/SS: -0.013985 ns, scan_in[1] to
                  u_slice0/scan_in[1]; 4 of 13978 endpoints miss
                  fail min_period/func/SS: -0.011135 ns, u_slice0/core_clk
  OPEN  mutants   fail all: 80 % (at least 85), 24 of 30 caught
  OPEN  levels    fail psc_slice: no run of its own has judged this GDS
  figures: setup_slack_ns=-0.013985 hold_slack_ns=0.01024

The top's drop, which failed in the command's model on the build before
(1.18% and 0.98%) and had a pending row naming that model, passes on the
same grid; what moved it was not analysed. Its pending row is removed.

The project's flat timing of the three levels from these runs' netlists and
extractions (``make flat-timing``) fails at SS in func by 9.8 ps at 5
endpoints, from the top's egress4_tready input into the clock gates of
u_slice2's egress FIFO, with hold +33.7 ps. It passes in shift at SS and in both modes at FF
(hold +8.9 ps in func, +11.8 ps in shift); the runs at TT had not ended.

The ECO slice ran on the checkout of 8136f55::

  SIGNOFF OPEN psc_slice_eco (not signed off): 25 passed; open: mutants,
    ir, clocks, electrical
  figures: setup_slack_ns=0.000154 hold_slack_ns=0.008895

Its frozen check against the base slice passes, and its open items are the
base slice's, with mutants at 22 of 30. The ECO top, on the checkout of
3cac756, reads SIGNOFF FAIL with 23 checks passed: its power and drop
checks ended in errors because it started before the ECO slice's run had
written its report, and its frozen check again refused to compare two
equal layouts. Not run on this build:
``make handoff``. ``make scan-shift``, ``make reset-x`` and the floorplan
check passed on this build.
