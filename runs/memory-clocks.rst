Memory clocks, delay cells and the slice's route
================================================

The build of commit 24cce99 left the slice's detailed route at 22,105
violations, gathered at the mouth of bank channel 3 (run record "Facing
field and street at global route"). The trials below found the cause and
took the slice to 21. Each started from the placement of 24cce99, which
later commits leave unchanged until the clock tree stage, and ran the clock
tree and routing stages of the commit named, in a build folder of its own,
at four threads.

The cause
---------

A query of the routed slice of 24cce99 counted, for each bank channel, the
cells standing in it and the nets with pins both in it and in the street:

==========  ======  =============  ===========
Channel     Cells   Hold buffers   Mouth nets
==========  ======  =============  ===========
0           3,135   654            680
1           3,361   872            659
2           3,161   687            660
3           4,445   1,973          1,115
==========  ======  =============  ===========

An 18.5 um mouth holds about 760 vertical tracks on M3 and M5 after the
router's adjustments, so channel 3 was 46% over and the others just under.
Of channel 3's extra nets, 234 came from hold buffers in the street that
drove the write data of port 1's banks 1 and 3, and 249 from gates in the
channel that fed those buffers: each write input's hold chain left the
channel and came back. The memories' clock pins stand at the top of their
84 um edge, and hung on the nearest leaf of the tree each memory was clocked
76 to 138 ps after the leaf's registers, while its inputs ask 50 ps of hold.
Hold repair then added up to ten buffers to each write input, 1,594 in all,
and the slice took 9,130 hold buffers, 4,519 of them at scan inputs behind
chains of the kit's smallest buffer (about 11 ps each at FF).

Trials
------

==========  ====================================================  ============  ==========  ===========
Trial       Change                                                Tree's hold   Channel 3   Route
                                                                  buffers       mouth nets  violations
==========  ====================================================  ============  ==========  ===========
24cce99     as built                                              6,211         1,115       22,105
a           each memory clock pin on a buffer of its own, 40 ps   2,194         924         1,725
            before the nearest leaf; delay cells for hold
b           as a, the bank memories also clocked early enough     2,314         642         21
            for their earliest input data, up to 120 ps
skew        as a, tree skew bound 15 ps instead of 40             2,817         not run     not run
c           as b, port 1's link memory facing east                not counted   not run     63 (stopped)
d           as b, soft blockages of 4 um behind each small        not counted   not run     51
            memory
==========  ====================================================  ============  ==========  ===========

Tree's hold buffers are those that the clock tree stage adds; the routing
stage adds about 2,500 more in every trial. The slice of fd33bae holds
4,859 hold cells in 70,818 cells (9,130 in 79,118 before), 4,184 of them
the kit's smallest delay cell; 4,180 chains end at scan inputs and 11 at
memory inputs (1,594 before). Trial a's memories of port 1's
banks 1 and 3 were still clocked at 226 ps at FF, after their write data,
and channel 3 kept 924 mouth nets; trial b clocks them at 186 ps and brings
the mouth to the others' level (611 to 642). A tighter skew bound gave more
hold buffers and 16 ps of setup at the tree stage, and was dropped. Trial c
was stopped at 63 violations after 40 minutes, when b had reached 21.

Trial b is commit 78703a5, and the build of commit fd33bae is that trial
again: its detailed route fell from 19,854 violations to 419 in six rounds
and to 21 when its hour ran out, all at the north-east corner of port 1's
link memory (x 149.4 to 150.8 um, y 27.6 to 28.5 um), where the router
reports more nets than tracks. The cells in the pocket west of that memory
and above it connect to a strip of multiplexers and registers east of it,
and every such net rounds the corner, since the memory blocks M1 to M4 and
stands on the die's edge.

Attempts to mend the 21 on the routed database, each on a copy:

======================================================  ======================
Attempt                                                 Violations left
======================================================  ======================
the router's local repair of markers                    21
further rounds of detailed routing                      18 to 45, no progress
the same with wires allowed off the tracks              17 to 45, no progress
the same with another seed of the router                17 to 47, no progress
the 85 cells within 1.5 um of a violation moved aside   1,258
by a blockage, their nets routed again
======================================================  ======================

The floorplan trials c and d, which move logic away from that corner, left
more. The slice's layout is therefore the build of fd33bae with its 21
violations, and its sign-off is recorded below.

Sign-off
--------

The slice ran whole, with ``--record``, on a clean checkout of commit
fd33bae, whose slice layout the builds of c8ae5ab and 0b945cf keep (they
add the extraction of routes with faults and the views that rest on it).
Sign-off extracts afresh and, with 7 shorts left in place of 196, its
timer read the parasitics, so the slice is timed, its power and drop
judged, for the first time::

  SIGNOFF FAIL psc_slice (not signed off): 13 passed; failed: power, drc,
    corners, parasitics, sdc, constrained, exceptions; open: mutants,
    routing, ir, lvs, slack, clocks, electrical
  OPEN  routing   21 markers in 7 rules, 15 shorts, all at 149.4-152.0 um,
                  27.6-30.0 um; no open net
  OPEN  lvs       7 shorts
  OPEN  slack     fail output_setup/func/SS: -0.031843 ns, lane_data[161];
                  34 of 1116 endpoints miss
                  fail setup/func/SS: -0.000138 ns, read_grant_valid[2] to
                  g_port[1].u_source.u_writer.free_cells[8]
  OPEN  clocks    fail slew/func/TT: 118.47 ps (at most 60); 1381 of 11413
                  pins over
  OPEN  ir        fail drop/VSS: 2.1089 % (at most 1.2), at
                  g_port[1].u_sequencer.u_ram_b.u_regfile
  OPEN  mutants   23 of 30 caught (2 others proved equivalent)

Every check listed as failed failed only because the pending list of fd33bae
still held a row under which nothing fails any more (extraction, corners,
power, DRC, SDC, constraints and exceptions); those rows are removed. Hold
passes in both modes at every corner (+7.5 ps), power is 119.7 mW, and DRC
passes on the 76 windows drawn.

The top was built again from its floorplan against the slice's views from
its extracted wires (commit 0b945cf) and ran in groups, all but power, drop,
levels and the decks, on a clean checkout of that commit; power, drop and
levels ran afterwards in a run of their own, and DRC in a third::

  SIGNOFF PARTIAL psc_top (not signed off): 21 passed; open: mutants,
    slack, goals
  OPEN  slack     fail min_period/func/SS: -0.016631 ns, u_slice0/core_clk;
                  4 of 4 endpoints miss
  PASS  routing   6 of 6 items passed

  SIGNOFF FAIL psc_top (not signed off): 1 passed; failed: ir; open: levels
  PASS  power     4 of 4 items passed (484.36 mW)
  FAIL  ir        fail drop/VDD: 3.825 % (at most 0.8), 26.8 mV at u_slice2
                  fail drop/VSS: 2.0043 % (at most 0.8), 14 mV at u_slice1
  OPEN  levels    fail psc_slice: report.json says FAIL
                  fail psc_switch: no run of its own has judged this GDS

Setup of the top's own paths passes by 9.2 ps, the stream inputs into the
slices' clock gates among the worst (R26), and hold by 6.1 ps, the core
reset's removal in shift included (it missed by 81.5 ps before the flow
timed it). The one miss is the slices' clock pin, whose timing view gives a
minimum period 16.6 ps over 1.12 ns, which is the slice's own setup miss as
the flow's extraction reads it.

The drop is new: until this run the slices had no power figure, and the
top's drop of 0.39% counted its own 6.7 mW alone (R35).

The ECO (``make eco`` at commit 183b924) swapped the 48 tie cells of the
rank tables in the routed slice, added none and moved none (the count of
``scripts/eco_changes.py`` reads the 48 swapped ties as added: 48 of 150,
0 of 400), and its netlist was proved equal to the patched RTL. Its route,
now bounded at 15 minutes, left 18 violations at the base's corner. The ECO
top ran in groups on a clean checkout of 183b924, with a database of its
own copied from the base top::

  SIGNOFF FAIL psc_top_eco (not signed off): 18 passed; failed: goals;
    open: frozen, slack
  OPEN  frozen    error run: frozen.start is the final layout itself
  FAIL  goals     error cells_added: this run measured no figure
                  cells_added

The frozen check compares the ECO top's DEF with the base top's, finds them
equal and refuses, so the goals of cells added and moved get no figure; the
project's count between the two DEFs gives 0 and 0. The pending list carries
both with reasons that start with "tool:".

The top's DRC ran in a run of its own on the same checkout and passes on
the 407 windows drawn of the die's 2,035, its 168,269 markers all in rules
that stock blocks break too::

  FAIL  drc       3 of 4 items passed
                  fail pending/*: nothing fails under the pending row
                  psc_top*:drc: remove the row

The project's flat timing (``make flat-timing``) then read the sign-off
runs' netlists and extractions of all three levels, 347,989 leaf cells,
one session of about 30 minutes for each corner and mode::

  flat_timing: ss func extracted: setup 4.2 ps, hold 27.3 ps, across
    partitions 6.2 / 51.3 ps, 0 unannotated: PASS
  flat_timing: ss shift extracted: setup 1846.7 ps, hold 37.2 ps: PASS
  flat_timing: ff func extracted: setup 230.5 ps, hold 7.5 ps: PASS
  flat_timing: tt func extracted: setup 154.0 ps, hold 17.1 ps: PASS

Flat, the slice's lane outputs that miss its 820 ps output budget by
31.8 ps reach the switch core with 6.2 ps to spare. FF and TT in shift were
not run. The first sessions stopped with a bare error after reading the
constraints. The cause was the script's own: its count of drivers without
parasitics asked a driver that has no net for its pins (mended in commit
aa8580c; commit 5334367, which first suspected the constraints, makes a
failure to read them name its cause).
