Waiting head reads for R37 and a new layout
===========================================

The first mend of design review finding R37 left beat 8 of a nine-beat frame
two cycles late when the other egress of the source took short frames
between longer ones. The read order of the link RAM was changed again, the
scan inputs of the top were cut in functional mode with a trace that proves
them false, and the slice, the top and the ECO revision were laid out from
the new RTL at four threads. The switch core's RTL and layout did not
change.

Test and mend
-------------

The bench test ``mixed_third_cells`` (commit 5b97f72) sends 30 frames from
one source, each for egress A or B at random and of 1 to 48 or 129 to 260
bytes at random, releases A and then B 0 to 4 cycles later, and holds every
beat of both egresses to the egress rate guarantee.

=====================================  ==========================================
RTL                                    ``mixed_third_cells``, seeds 1 to 24
=====================================  ==========================================
first mend, held slot (fa7f4ca)        fails on every seed tried, beat 8 two
                                       cycles late (seeds 2, 3 and 4: 12, 11 and
                                       16 late frames in 60 rounds)
due when the context owes no walk      fails on seed 1, beat 8 two cycles late
due only while the final beat waits    fails on seeds 4 and 10
and a start waits in its context       
due also when the frame may end,       passes on seeds 1 to 24, least margin 0
refused walks first, three cells       cycles at beat 8
(commits 7f51b33, a03e97a, 0efa487)
=====================================  ==========================================

A probe at the source read port explained each failing step. With the read
due whenever its context owed no walk, the other egress's waiting read went
ahead of A's owed walk while B's own frame was far from its end. With the
read due only while the final beat waited, it was sent one cycle after the
last walk's entry came back, and two head reads of B before A's first walk
took the remaining cycle. With a start allowed to wait behind any frame of
two cells, the switch core's blind grants of the first four beats ended a
short frame before its next frame's head read (the reader context's
assertion fired on third_cells seeds 1 to 24). The final order is in the
specification, section Source reader, with its bound.

``third_cells`` seeds 1 to 24 also pass with a least margin of 0 cycles at
beat 8. ``make bench`` passes its 12 runs and ``make lockstep`` finds no
difference at any port over 21,828 cycles and 114,304 egress beats, so the
mend needs no reference patch. The tests now load odd sources too (commit
4f4c29b).

Slice
-----

The slice synthesized to 57,085 cells, 592 more than before, most of them
in the reader contexts. It placed at +31.0 ps and its clock tree stage ended
at -17.5 ps in the flow's timing. The global route ended at -64.8 ps and the
detailed route left 36 violations at the corner of port 1's link memory,
where the earlier layouts also crowded. The timing ECO took setup from -34.4
to -24.2 ps, and the three rounds of reroute in the final stage went from
31 to 62 and 24 named nets and ended at 44 violations (19 shorts, 24
end-of-line spacings and 1 metal spacing, at x 141 to 152 um and y 27 to 34
um). A trial that removed and routed again all 628 nets of the cells within
1.5 um of those violations, with 40 iterations and three more rounds of
reroute, did not converge (117 to 776 violations over its rounds) and was
stopped. It is not in the flow.

The final slice has 74,239 cells and reads -27.8 ps of setup in the flow's
timing. Its ss view gives the clock pin a minimum period of 1,127.0 ps. On
the earlier build the view's worst internal path, from a reader context's
ring pointer through the walk choice into port 1's link memory address, read
-11.1 ps in the view's session and +6.0 ps in the sign-off command's own
timing. The wires differ: the layout tool's extraction, from the database or
from the DEF alike, gives about 7% more capacitance than the sign-off
command's (median ratio 1.071 over 18,804 nets above 2 fF), while the
resistance of a net on the path agrees within 0.5%. A driving cell on the
view's clock pin did not change the figure.

Top and scan inputs
-------------------

The top missed setup in func by 14.0 ps from its scan_in ports into the
slices' scan_in pins. Those paths end at scan inputs, which functional
operation never selects. The scan chain trace of ``make scan-shift`` now
checks that scan_in reaches nothing but scan inputs and that every scan
enable comes from scan_en without inversion. It passes on the slice and the
switch core of the earlier build, and fails with both errors and exit status
1 on a copy of the switch core's netlist with scan_in[0] moved onto a NAND
input and one SE moved onto core_rst_n. The top's functional constraints
then cut every path from scan_in (commit b88f9c9).

The top, on the new slice views, routed with no violation at +8.4 ps of
setup and +9.4 ps of hold in the flow's timing, with 26,743 cells.

Sign-off of this build
----------------------

The sign-off runs of this build were stopped with the machine before any
had ended, so none is recorded. Built again on a new machine from the same
commit, the slice came out the same (36 violations after the detailed
route, -27.8 ps and 74,239 cells after the final stage), and the next
layout (run record "Memory clock balance and link RAM bands") replaced it.

What was not done
-----------------

The slice's route was not closed, and the view's minimum period was not
brought under the period in this layout. The bound on beat 8 has no cycle to spare in its
worst case, and its derivation takes the other egress's head reads in the
window as at most two, as the specification argues. The figure N = 2, M =
41 of the interface specification, section Storage at an ingress port, was
measured on the RTL of commit 7f51b33, not on the final order.
