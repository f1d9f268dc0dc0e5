Floorplan in columns, first build
=================================

Every level was built by make in the floorplan in columns: the partitions
from commit 7033da7 (the switch core) and 3a7b9ec (the slice, whose stages
were rebuilt there after comment changes, with the same results), and the
top from 3a7b9ec. The RTL is that of commit 8c6c26e. Sign-off ran on the
testbench of commit ede898a for the slice and the top, and of 7033da7 for
the switch core, whose mutants were run again on ede898a.

Layout
------

============================  =============  =============  =============
Figure                        psc_slice      psc_switch     psc_top
============================  =============  =============  =============
Outline (um)                  181.872 x      85.644 x       470.016 x
                              149.04         125.28         313.2
Utilization                   56.5%          39.0%          147,209 um2
                                                            of 150,000
Setup after placement         +34.7 ps       +43.1 ps       +24.7 ps
Setup after the tree          -31.0 ps       +21.0 ps       -96.7 ps
Global route overflow         149,423        9,016          0
Router violations left        446,535        0              13
Setup, final stage            no parasitics  -0.1 ps        -67.4 ps
Hold, final stage             no parasitics  +15.0 ps       +12.2 ps
============================  =============  =============  =============

The switch core at 39% routed clean in 364 s of detailed route. Its final
figures come from extracted wires. The slice's global route overflows on
M2 (96.2%) and M4 (92.0%), and the router stopped after its first round
with 446,535 violations left on 84,060 nets (the router's own lines are in
the tools' log excerpts). Without a clean route the slice has no extraction,
and its final figures are placement estimates.

The top's global route has no overflow on any layer. The wires between
the slices and the switch core run straight across the channels on M2 and
M4, and the streams cross only the die's edge margin. In the first full
pass the top left 226,911 violations. All 13 violations left now are
shorts at the switch core's south edge, where the top's M5 and M6 wires
land on the switch core's clock, reset and control pins on M5, next to the
switch core's own wiring. A trial of the timing ECO stage that also took
up the wires of the nine nets in violation and routed them again ended at
13 too, so the cause is the pins' layer and place, not the router's luck.
That trial is not kept in the flow, since it changed nothing. Moving
those pins to M6 on the switch core's west edge, beside the other facing
pins, is the next step.

The top's worst setup path is the stream input ingress2_tvalid into
u_slice1 (R26). The top's own clock tree reaches its registers at about
580 ps, while a slice's clock pin is reached at 180 ps, and a stream
input's budget counts from the top's registers' arrival.

Sign-off
--------

Each level ran in its own folder, from a clean checkout whose ``build``
links to the build above. The top ran in groups, the DRC last.

Switch core (whole run, commit 7033da7): every check passes but the
mutants. Setup +26.6 ps at SS and hold +14.2 ps at FF with extracted wires,
static drop 0.19% on VDD and 0.20% on VSS, DRC and LVS clean::

  PASS  lvs          7 of 7 items passed
  PASS  slack        30 of 30 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The mutants ran again on the testbench of ede898a with the same 24 of 30,
and 15 of the 20 control mutants. With the directed phases of 6101ca9 they
catch 29 of 30 and 18 of 20. A second whole run, on a checkout of 83828cc
(that testbench, and runs/signoff.csv with the figures of the first run),
signs the switch core off::

  PASS  mutants      2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS psc_switch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top (commit ede898a, groups): the extraction is now read, so power, drop and
every timing check run. Power is 5.77 mW of the top's own cells on the
workload at TT, the partitions only as their views state it, and the drop
is 0.34% against 0.8%. The die meets its area goal::

  PASS  goals        3 of 3 items passed
          die_area_um2: 1.4721e+05 (at most 1.5e+05)
  PASS  ir           drop/VDD: 0.34171 % (at most 0.8)
  OPEN  slack        40 of 45 items passed
          fail setup/func/SS: -0.071449 ns, ingress2_tvalid to u_slice1/ingress0_tvalid;
               30 of 13976 endpoints miss
          fail min_period/func/SS: -0.061881 ns, u_slice0/core_clk
          fail removal/shift/SS: -0.071395 ns, core_rst_n to u_control.u_core_reset_sync.sync_stage1
  OPEN  routing      5 of 7 items passed
          fail rules/Short/M5: 9, inst:u_switch and net245 at 192.540 95.035 um and 8 more
          fail rules/Short/M6: 4
  PASS  gatesim      24 of 24 items passed

The top's mutants catch 25 of 30 (16 of 20 control ones), the same on the
testbench of 6101ca9. Its DRC, on 308 of the die's 1,536 windows, counts
15,174 markers in 8 rules that stock blocks never break, against 31,918 in
15 rules in the first full pass, and the markers that the report names lie
inside the slices::

  OPEN  drc          3 of 11 items passed
          fail rule/M4.S.2: 8852 of 'Min. horizontal spacing between M4 : 40nm' at (9.31, 93.28) in psc_top ...
          fail rule/V4.S.1-2-3: 4605 of 'Min. spacing between V4 : 33nm' at (8.41, 97.24) in psc_top ...
          note: the deck ran on 308 of the die's 1536 windows; --seed draws others

The slice's minimum period comes from its timing view, which was written
from placement estimates because the slice has no extraction. The flat
timing links 391,220 leaf cells and reads the top's extraction, then stops
on the slice's, like the slice's own timing.

Slice (whole run, commit ede898a, its mutants and gate-level runs on the
testbench of 6101ca9, which was checked out while the run went on): the
extraction of the unfinished routes is refused (SS.spef line 4,009,000), so
no timing, power or drop is judged. Routing counts 1,232 of 84,058 signal
nets open, LVS 116 shorts and 1,023 open nets, and the DRC deck, on 57 of
285 windows, markers in seven rules (M4.S.2 5,528, V4.S.1-2-3 2,861, M5.S.2
570 and four more). Equivalence, the RTL check, structure, crossings,
placement, grid, macros, bench, coverage and the gate-level runs pass. The
mutants catch 22 of 30 and 17 of 20 control ones.

Not run in this pass: the top's LVS, because the slices' layouts hold the
shorts and opens above and the last attempt was killed at 47.9 GB.

CI
--

A clean clone of commit fb2c4e7 ran ``.ci/run`` with an empty HOME and 3
threads while the machine ran three sign-off runs and a DRC: 14 steps passed
in 1,954 s. Clones of 1c8707f and f72a047 then failed one step each, where
two makes over one build folder wrote the placed slice's input record at
once. Each make now writes its own temporary record (commit 768518a). A
clean clone of 768518a, with an empty HOME, 4 threads and the machine
otherwise idle, passed all 14 steps in 1,355 s (22.6 minutes, against 26 in
the first full pass). The top's mutants in the background sign-off call are
the longest step.
