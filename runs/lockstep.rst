Lockstep run at commit 41b4756
==============================

The lockstep run builds the present RTL and the first accepted RTL into one
testbench, drives both with the same sustained workload and compares their
outputs in every cycle. It was run on commit 41b4756 with ``make lockstep
THREADS=2`` and found no difference at any port.

Run
---

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Present RTL            commit 41b4756, the files that designs/psc_top.json lists
Reference RTL          commit 10965d7, the first accepted RTL (tests/golden_commit)
First patch            ``r25_reference.patch``, the fix of finding R25
Second patch           ``bank_parity_reference.patch``, the read grant rules of
                       finding R27
Workload               sustained workload, seed 1, 1,280 frames
Compared every         TREADY of the eight ingress ports, TVALID, TDATA, TKEEP,
core_clk edge          TLAST and TUSER of the eight egress ports, and scan_out
Compared every         PREADY, PSLVERR and PRDATA
apb_clk edge
=====================  ==========================================================

Both patches applied without fuzz. They carry into the reference the
changes that move egress beats on purpose, so every other change since the
first accepted RTL, the sequencer's restructuring above all, is compared
cycle by cycle. Between the two commits 15 RTL files changed (245 lines
added, 119 removed).

The workload gives every ingress port 20 rounds of eight frames of one size,
frame *k* of port *p* going to egress (*p* + *k*) mod 8, so that every
egress is offered exactly line rate. The sizes run from 64 to 9,216 bytes,
the classes are drawn from the seed, and each port starts at a random phase
within 64 cycles. The inputs follow the present RTL's TREADY. After the
traffic the testbench reads the counters of every port through APB, and
those answers are compared as well.

Result
------

::

  [222] lockstep: power-up done, STATUS 0000ff00
  [222] lockstep: sustained workload on every port
  [17221] lockstep: 17219 cycles and 114304 egress beats compared, 0 differences
  [21839] lockstep: 21837 cycles and 114304 egress beats compared, 0 differences
  BENCH PASS
  lockstep: PASS, no port differs in any cycle

The run compared 21,837 core_clk cycles and 114,304 egress beats. Every
beat had left by cycle 17,219, and the idle cycles after the traffic were
compared too. The build of both designs took 6 s, and the simulator then ran on one
thread. The whole ``make lockstep`` took 28.7 s of wall time and 32.0 s of
CPU time.

The RTL has not changed since commit 8c6c26e, whose lockstep run is in the
record "Bank pairs by parity in the read grants". This run repeats it on
the present commit.

==========================  ============================  ============
Figure                      8c6c26e                       41b4756
==========================  ============================  ============
Cycles compared             21,837                        21,837
Egress beats compared       114,304                       114,304
Differences                 0                             0
==========================  ============================  ============

Not checked
-----------

Only seed 1 of the sustained workload was run. The other testbench runs,
the resets in mid-traffic among them, are not compared with the reference.
The lockstep run compares the ports and not the state inside the core. The
fixes of findings R25 and R27 are in the reference by patch, so the run
does not check them, and the testbench covers them instead. The ECO
revision changes the egress order on purpose and is not compared. The
check was not made to fail in this run. The record "Bank pairs by parity
in the read grants" shows it failing with the first patch alone, at egress
4 from cycle 293 on.
