Egress line-rate shortfall
==========================

The sustained workload reports ``line_rate_pct`` of 99.94 to 99.97 against
the required 100, and ``short_frames`` fails on some seeds. Every late beat
is an egress beat that reaches the port one or more cycles after a MAC that
started at the frame's second beat would need it. The bench and the
interface specification agree here, so the misses are real.

Runs
----

All eleven runs of the top-level testbench on the RTL of the first accepted
commit, one seed each, with the testbench's own figures.

====  ===============  ==============  ===============================
Seed  latency_cycles   line_rate_pct   Failing runs
====  ===============  ==============  ===============================
1     17               99.97           none
2     17               99.97           short_frames
3     17               99.95           none
4     17               99.95           short_frames
5     17               99.94           short_frames
====  ===============  ==============  ===============================

Causes
------

Two causes were traced cycle by cycle with a monitor that names the reason
for every late beat.

The first is the link walk at a frame's first cell boundary. When a frame
start reaches the source, the head entry is read from the link RAM in the
same cycle, and the switch core grants beats 0 to 3 without a report. Beat 4
needs the entry of cell 1, whose read can only be issued once the head entry
has returned. Without contention beat 4 is granted five cycles after beat 0,
which uses all the tolerance the MAC leaves for beats 2 to 6. Any other use
of the link RAM's single read port in that window (another frame start's
head read, a free-list fetch, another context's walk) makes the beat late.
In the workload with seed 2, egress 3 from source 1 had beats 0 to 3 granted
at cycles 7904 to 7907, the second read lost to another start's head read,
and beat 4 was granted at 7910.

The second is bank arbitration between two egresses that read one source.
When egress B ends a 65-byte frame in bank 0 and starts its next frame
there, it wins the one-cell-end-per-cycle clash against egress A, and the
rule that no bank is granted in three successive cycles then blocks A's
bank-0 beat. With B reading five-beat frames back to back, A loses the same
way every five cycles and falls to 0.80 beats per cycle against the 0.875
that line rate needs. A directed case (22 queued 65-byte frames for one
egress of source 0 while a 9,216-byte frame cuts through to another egress
of the same source) left the second egress 22 cycles behind at 96.77% of
line time. No current run of the bench produces that case.

What was tried
--------------

Holding a cut-through frame's second beat at the egress until beats 1 to 4
or the frame's last beat are in the output FIFO absorbed the first cause,
and the workload reached 100.00 on five seeds. It made ``short_frames`` fail
on every seed instead (ingress down to 98.57%), because the standing FIFO
level uses the output credits that back-to-back 65-byte frames need. The
change was not kept.

Fixes
-----

The first cause is removed in the slice. The head cell's link entry also
carries the size of the frame's second cell, written through the bit mask one
cycle after the second cell's own entry, so a frame start learns both cells
from one read and beat 4 no longer waits for a second read. The specification
gives the cycle-by-cycle argument in its Link RAM and Source reader sections.
The writes of the link RAM rise from 66% to 82% of cycles at 65-byte frames,
and its reads fall from 66% to 49%. The new write path first placed at
-379.2 ps. Cycle-exact restructuring of the walk arbiter, the link RAM's read
and write selects, the free-chain count and the contexts' readiness check
brought it to +24.0 ps, with the lockstep run against the fixed RTL showing no
difference.

The second cause is removed in the read grants. While a frame of a source is
under way, a frame start is not granted in the cycle after bank 0 was read,
so frame starts can no longer take line rate from a frame under way. The
specification's Read grants and Bank conflicts sections give the argument.

=====  ==============  ==================  ==================
Seed   Before          First fix alone     Both fixes
=====  ==============  ==================  ==================
1      99.97           99.98               100.00
2      99.97           99.99               100.00
3      99.95           99.97               100.00
4      99.95           100.00, one run     100.00
                       failing
5      99.94           99.98               100.00
6      not run         100.00              100.00
=====  ==============  ==================  ==================

Each figure is ``line_rate_pct`` of the workload run, with all eleven runs
passing unless noted, and ``latency_cycles`` stayed at 17. The directed case
of two egresses on one source reached 100% for both egresses over 104 start
and release timings. Two weaknesses remain. A frame under way can still lose
cycles to the one other frame under way on its source, and no general bound
of 0.875 beats per cycle has been shown for two frames under way that clash
with each other. The wait of a held beat is only bounded at three or four
cycles, so beat 4 can in the worst case still be one cycle late (the
specification, Source reader). No run has produced either case.

Both fixes change the cycle behaviour at the ports, so the first accepted
RTL was recorded again at the commit that brought them in.
