First full pass
===============

The first full pass took every level from synthesis through placement, the
clock tree, routing, the timing ECO, fill and GDS, with the flow in
``flow/`` at commit f75b990, and then ran the sign-off command on every
level. The figures below are that run's. Runs that changed a decision on the
way have records of their own: "Switch core routed at 40%" and "Slice street
and pins".

Layout
------

=========================  ====================  =====================  ==============================
Figure                     psc_slice             psc_switch             psc_top
=========================  ====================  =====================  ==============================
Core                       219.888 x 123.12 um   130.032 x 79.92 um     531.36 x 354.24 um
Starting utilization       56.6%                 40.0%                  3.3% (own cells)
Cells after final stage    72,942                40,039                 72,195 own
Setup WNS, placement       -77.1 ps              +44.0 ps               -288.4 ps
Setup WNS, clock tree      -112.5 ps             +34.3 ps               -442.8 ps
Clock latency, skew        441 to 480 ps, 39 ps  209 to 220 ps, 11 ps   301 to 845 ps, 543 ps
Global route, edges over   32,579                7,779                  20,818
Router violations left     204,151               0                      287,294
Setup / hold, final stage  no extraction         +10.4 / +14.7 ps       no extraction
=========================  ====================  =====================  ==============================

The final-stage timing is taken on extracted wires at SS for setup and FF
for hold. Extraction refuses a layout with shorts, so the slice and the top
have no final timing of their own, and the slice's views, which the top
reads, rest on placement estimates.

The slice's worst paths after the tree run from ingress TVALID into the
ingress buffer's clock gates (-112.5 ps): the gates are clocked about 200 ps
before the registers that they feed, and TVALID arrives at 760 ps. Next come
the reader contexts' paths into the link RAM's read address, which closes a
loop through the writer within one cycle.

The top's clock tree spans 301 to 845 ps, because its sinks include the
partitions' clock pins with the insertion delay that their views give. The
top's worst paths are the streams. They cross a slice from the die edge
to its north edge with no buffer, and arrive at the slice pins after the
slice's budget of 760 ps.

Sign-off
--------

The switch core's whole run passed 24 checks and failed two:

::

   PASS  routing      6 of 6 items passed, 1702 s
   PASS  drc          3 of 3 items passed, 2499 s
   PASS  lvs          7 of 7 items passed, 356 s
   PASS  slack        30 of 30 items passed, 1176 s
   PASS  clocks       10 of 10 items passed, 4359 s
   PASS  ir           2 of 2 items passed, 2433 s
   FAIL  gatesim      0 of 22 items passed, 2436 s
   FAIL  mutants      1 of 2 items passed, 3042 s
   figures: setup_slack_ns=0.028601 hold_slack_ns=0.014626 power_mw=11.628 ir_drop_pct=0.334 clock_skew_ns=0.0178

Every gate-level run stopped at the first clock edge on RTL assertions
that checked random state before the reset had reached them. After the
assertions took the partitions' reset input and the testbench gave the
resets a falling edge, a gate-level run alone (``--only gatesim``) passed
22 of 22 on the same layout. The mutants stand in ``signoff/pending``.

The slice's whole run passed the checks that need no timing of the layout
and failed those of its unfinished routes. Its gate-level runs passed on the
final netlist, and the equivalence check now finds every bank clock on the
register tree:

::

   PASS  equiv        6 of 6 items passed, 198 s
   PASS  gatesim      22 of 22 items passed, 2953 s
   PASS  structure    7 of 7 items passed
   PASS  crossings    2 of 2 items passed, 179 s
   FAIL  lvs          5 of 7 items passed, 486 s
           fail shorts: 1337 shorts
   ERROR parasitics   0 of 1 items passed, 322 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 1655841, syntax error
   FAIL  routing      3 of 30 items passed, 2594 s
   FAIL  drc          3 of 9 items passed, 3531 s

Extraction of the shorted routes writes a net with no connections, so every
check that times the slice (slack, clocks, electrical, sdc, exceptions,
constrained, power, ir) stopped on the parasitics. The run ended with
``SIGNOFF FAIL psc_slice (not signed off): 13 passed``, and its mutants
caught 22 of 30 in the slice's own draw.

The top's whole run had passed these items when this record was written,
and had stopped on the same kind of parasitics for power, IR drop and every
timing check. Its routing and DRC checks had not reported:

::

   PASS  equiv        6 of 6 items passed, 300 s
   PASS  bench        16 of 16 items passed, 684 s
   PASS  coverage     3 of 3 items passed, 711 s
   PASS  rtl          7 of 7 items passed, 738 s
   PASS  gatesim      24 of 24 items passed, 827 s
   FAIL  crossings    3 of 6 items passed, 1104 s
   FAIL  lvs          1 of 3 items passed, 1992 s
           fail gds/cells: 6 cells differ between the GDS and the database: u_slice1 (psc_slice) is not at its place in the GDS

Two crossing items came from the name of the slices' built flags, which the
configuration now gives by their pins. The third is the reset bypass of test
mode, and the LVS item is the merged GDS's placing of the three mirrored
slices: the DEF reader had left each at the DEF's origin without the shift
by its size, and the merge now places the blocks from the DEF, after this
run. Each stands in ``signoff/pending``.

The top's whole run to completion
---------------------------------

Every level was built again from a clean build folder, on the sources of
commit 0ad637b for the top and f50eaa8 for the partitions, whose netlists
the later commits leave unchanged. The slice and the switch core came out
as before: 204,151 and 0 router violations, the switch core at +10.4 ps
setup and +14.7 ps hold after its ECO. The top, built on partition views
written without driving cells, came out at -421.4 ps setup after the tree
and left 226,911 router violations, mostly shorts on M6 around the switch
core's edges and along the die's north and south edges, where the stream
wires meet the slices' pins.

The top's router violations, placed by their position:

======================================================  ==========  =====
Where                                                   Violations  Share
======================================================  ==========  =====
Around the switch core, within 12 um of its edges       123,828     57.5%
Along the die's north and south edges (stream pins)     31,616      14.7%
Along the slices' edges that face the switch core       29,651      13.8%
Elsewhere in the middle band (the top's own logic)      17,841      8.3%
Over the slices                                         12,600      5.8%
======================================================  ==========  =====

The switch core has 5,208 facing pins, 2,604 on each of its 130 um north
and south edges (1,546 on M3 and 1,058 on M5), one every 0.05 um, and the
wires from 440 um of slice edge converge on them. Before the repair on the global routes the top's global route
had 17,606 gcell edges over, which the repair's buffers raised to 37,000
edges short of tracks.

The switch core's new whole run passed 25 checks. Its gate-level runs all
passed (22 of 22), and the check failed only on the pending row that the
earlier run had needed, which is now removed. With the testbench's new
phases its mutants reach 27 of 30.

The top's whole run was stopped by the machine, which killed the sign-off
process when it held 46.6 GB during the routing and DRC checks. Its
gate-level runs had also read a testbench that was being changed at the
time. The remaining checks were therefore run apart, one group at a time,
from a clean checkout of the committed sources:

===========================  =============================================  ==========================
Checks                       Result                                         Run
===========================  =============================================  ==========================
lock, size, structure,       pass                                           whole run
design, equiv, rtl,
placement
bench, coverage, gatesim     pass, gate level 24 of 24                      ``--only``, commits 17a815c
                                                                            and 1eda3f7
crossings, macros, grid      pass (crossings failed only on three pending   ``--only``, commit 17a815c
                             rows that it no longer needs)
lvs                          killed when the process held 47.9 GB, all of   same run
                             the machine's memory
routing                      fail: 703 of 73,570 nets open, 109,666 rule    ``--only``, commit 17a815c
                             markers (31,574 shorts)
power, ir, parasitics and    open: the timer refuses the extraction         ``--only``, commit 17a815c
every timing check           (``SS.spef`` line 6,367,786)
drc                          fail: 31,918 markers in 15 rules, on 389 of    ``--only -j 12``, commit
                             the die's 1,944 windows (3,480 s); the GDS     17a815c
                             matches the database
mutants                      24 of 30 (open), 15 of 20 control              ``--only``, commit 1eda3f7
===========================  =============================================  ==========================

The partitions' functional checks ran again on the committed testbench of
commit 1eda3f7. The switch core passed bench (14 of 14), coverage, gate
level (22 of 22) and mutants (27 of 30 and 15 of 20). The slice passed
bench, coverage and gate level (22 of 22), and caught 23 of 30 mutants, 3
more being proved equivalent and 1 set aside.

The crossing check now passes, with the synchronized resets held released
in test mode, and its pending rows are removed.

Own checks
----------

=========================  ===========================================================
Check                      Result on the final layouts
=========================  ===========================================================
``make scan-shift``        pass: all 16 chains, the top's 12 end to end through the
                           partitions' netlists (5,709 and 5,708 flops a slice, 1,673
                           and 1,672 in the switch core, 3,675 and 61 in the top)
``make reset-x``           pass: no control output unknown after either reset
``make check-targets``     pass: 0% SLVT at every level and 404,002 cells flat (397,402
                           in the second build),
                           uncontended latency 17 cycles
``make check-floorplan``   pass, with the switch core's utilization open
``make flat-timing``       fail: the timer refuses the top's extracted parasitics
                           (see below)
=========================  ===========================================================

What did not run
----------------

* No ECO ran on the slice or the top, because their routes have shorts and
  the ECO stage works on extracted wires.
* The flat timing across the hierarchy needs every level's extracted
  parasitics from sign-off, which the slice and the top do not have. Run at
  SS in functional mode on the second build, it first stopped on the
  missing sign-off netlist of the slice. Once sign-off had extracted the
  slice alone, it linked all 397,458 leaf cells and stopped on the top's
  parasitics (``SS.spef`` line 6,367,786), as sign-off's timing does.
