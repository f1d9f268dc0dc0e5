Memory clock balance and link RAM bands
=======================================

The layout of the waiting head reads (commit 717dc97) was built again on a
new machine at four threads and came out the same: 36 router violations
after the detailed route, -34.4 ps after it, -27.8 ps of setup and 74,239
cells after the final stage. Its slice kept router violations at the top
corner of port 1's link RAM, and its timing view missed 1.12 ns at the
slice's clock pin. Both causes were found in the layout, and the slice, the
top and the ECO revision were laid out again from commit 80a8670. The RTL
did not change.

Causes
------

Each memory clock pin has a buffer of its own, fed from a tree net that
clocks the memory a fixed lead before its nearest leaf. Timed on the
global routes of the 717dc97 layout, several memories stood far from a
balance between the setup slack into them and out of them:

===================================  =====================  ==============  ==============  ============
Memory clock pin                     Clock at SS (ps)       Setup into      Setup out       Hold into
                                                            (ps)            (ps)            at FF (ps)
===================================  =====================  ==============  ==============  ============
port 0 link RAM, rclk                246.9                  -63.7           +162.4          +128.0
port 1 link RAM, rclk                384.2                  -29.2           +49.3           +45.1
port 1 bank 0                        205.1                  -36.9           +631.9          +131.9
port 1 bank 2                        208.3                  -29.5           +632.5          +128.2
===================================  =====================  ==============  ==============  ============

The registers that drive port 0's link RAM address were clocked at about
460 ps, 240 ps after the RAM. The view's worst internal path, a walk
choice into a link RAM's read address, was one of these.

The global route asked for up to 142% of the tracks near (148.2, 28.5) um,
the top corner of port 1's link RAM. The RAM stands on the south edge and
blocks M2 and M4, so the routes between its pins and the logic east of it
turn round that corner, and the detailed route left its violations there
(x 145 to 155 um and y 25 to 45 um in the rebuilt run's last report of
its iterations).

Trials
------

All trials start from the placement of 717dc97 or its floorplan, at four
threads, and are judged at global route and after the detailed route.

==========================================  ==============  ============  ============  ============
Trial                                       Overflow        Setup at      Setup after   Violations
                                            (tracks)        global        detailed      after
                                                            route (ps)    route (ps)    detailed
                                                                                        route
==========================================  ==============  ============  ============  ============
717dc97 as built                            6,233           -64.8         -34.4         36
balance in the tree stage, first rule       16,441          -137.8        stopped       stopped
balance after setup repair                  7,927           -52.0         stopped       stopped
band over each link RAM, balance            3,333           -71.3         -8.7          1
band, pin strip, balance                    737             -75.4         -21.8         0
band, pin strip, balance also at global     3,333           -139.0        -230.5        1,008
route
==========================================  ==============  ============  ============  ============

The first rule of the balance recomputed each pin's move from the slacks
in every round and swung pins back and forth (port 1's bank 0 by +81 and
then -103 ps). Setting the wanted arrival once, after setup repair, and
then only correcting towards it settled in four rounds. Moving the pins
again on the global routes put the banks' clocks up to 113 ps later,
and hold repair then chained buffers into their write data. The band over
the RAM alone moved the violations to the RAM's pin corner (x 140 to 145
um); the strip beside the pins cleared them.

The routed trial with the band, the strip and the balance still read -9.1
ps into port 1's link RAM and -8.1 ps into port 0's bank 0 after its timing
ECO, because routing and the ECO's own repair had moved the slacks again.
The timing ECO now adds delay buffers in front of such memory clock pins
after its repair. On the same routed database that took the worst
internal path from -9.1 to +7.7 ps, with 10 delay buffers and hold at
+7.9 ps.

Build of commit 80a8670
-----------------------

The slice routed with no violation after the detailed route and after the
timing ECO, whose final stage had nothing to reroute. The switch core
came out byte for byte the same.

=========  ===========  ===========  ==========  ========  ==========  ==================
Level      Setup (ps)   Hold (ps)    Overflow    DRC       Cells       Internal or view
=========  ===========  ===========  ==========  ========  ==========  ==================
psc_slice  -18.7        +7.9         737         0         75,559      view minimum
                                                                       period 1,112.3 ps
psc_top    +1.8         +3.5         0           0         25,418      
=========  ===========  ===========  ==========  ========  ==========  ==================

Setup and hold are the flow's own timing on its extraction. The slice's
setup misses are all at output ports (status_built[0] at -18.7 ps, lane
data at -12 ps), against the port budgets, and its worst register to
register or memory path reads +7.7 ps. The functional ECO swapped its 48
tie cells and routed with no violation.

Top's scan inputs
-----------------

The top's first sign-off run on this layout (checkout of 358d01a) failed
three checks that the cut of every functional path from scan_in (commit
b88f9c9) had caused or hidden:

==============================  ============================================
Check                           Finding
==============================  ============================================
slack, hold in shift            -9.3 ps at SS to -14.2 ps at FF from
                                scan_in[11] to the SI pin of the registered
                                APB reset, a path the flow no longer saw
crossings                       scan_in taken as asynchronous into the
                                partitions' scan_in pins
electrical                      6 pins over 320 ps on a net of test_mode,
                                which the functional constraints hold at 0
==============================  ============================================

Commit 019b1b9 cuts only setup from scan_in, so hold stays timed and
repaired, and the top's timing ECO lifts the case analysis on scan_en and
test_mode for one repair_design. The Makefile did not list the
constraints as an input of placement, the clock tree and routing, so the
first rebuild kept the old placement. With the constraints listed
(commit 6234456) the top was laid out again from placement: 0 router violations,
setup +3.1 ps and hold +1.5 ps in the flow's timing, 25,449 cells. The
slice, the ECO slice and the switch core came out byte for byte the same.

Sign-off of this build
----------------------

The slice and the ECO slice ran whole with ``--record`` on a clean checkout
of commit d5d5a51::

  SIGNOFF OPEN psc_slice (not signed off): 23 passed; open: mutants, ir,
    clocks, electrical
  figures: power_mw=120.28 setup_slack_ns=0.007196 hold_slack_ns=0.006702
  SIGNOFF OPEN psc_slice_eco (not signed off): 25 passed; open: mutants,
    ir, clocks, electrical

Routing, DRC and LVS pass on the slice, and setup (+7.2 ps at SS, from
read_grant_valid[2]) and hold (+6.7 ps at FF) are met. The open items are
clock slew (109.9 ps at TT against 60), the drop on VSS at port 1's
descriptor memory B (2.11% against 1.2%), slew at 59 pins (worst 384.2
ps, 55 of them test enables on nets held at 0 by the functional
constraints) and mutants (22 of 30 on that checkout, 23 of 30 on 358d01a
with the new ``final_cells`` test).

The top's run on the checkout of 358d01a failed as the section above
gives, and also read a static drop of 1.19% on VDD and 0.98% on VSS
against 0.8%, which the run on commit 4c06756 gave as 0.39% and 0.28%.
That rise was not analysed.

The top and the ECO top of the new layout ran whole with ``--record`` on a
clean checkout of commit 22b1025::

  SIGNOFF OPEN psc_top (not signed off): 25 passed; open: mutants, ir,
    levels, goals
  figures: power_mw=498.36 setup_slack_ns=0.004794 hold_slack_ns=0.005393
  SIGNOFF OPEN psc_top_eco (not signed off): 25 passed; open: mutants,
    frozen, ir, levels, goals

Crossings, electrical, slack, routing, DRC and LVS pass. The static drop
stays at 1.19% and 0.98%, and mutants read 24 and 23 of 30.

The flat timing of all three levels from the sign-off runs' netlists and
extractions (``make flat-timing``) read, at SS in func::

  flat_timing:  985 s: ss func extracted: setup -12.1 ps, hold 31.3 ps,
    across partitions -12.1 / 62.2 ps, 0 unannotated, 985 s, 6.7 GB: FAIL

Its worst path runs from egress5_tready through two BUFx2 of the top's
hold repair (63 ps) into u_slice2's egress FIFO, where the slice's port
budget leaves the top 60 ps for its buffers and wires. It passes in shift at SS (hold +41.7 ps) and in both modes at FF (hold
+6.7 ps in func, +13.1 ps in shift).

What was not done
-----------------

The balance was tuned on one placement. Its rules (25 ps of hold kept in
the tree stage, 30 ps before a delay buffer, a setup goal of 60 ps) were
not tried at other values. The slice's output ports still miss in the
flow's timing, which runs about 7% higher in wire capacitance than the
sign-off command's extraction.
