Itapua-PSC integration notes
============================

Itapua-PSC is delivered as one hard macro, psc_top, which contains four port
slices and the switch core as hardened partitions. You connect eight MACs,
one APB3 master, two clocks, two resets and the scan pins. The behaviour at
these pins is specified in the interface specification, and these notes give
what you need to place and time the macro in a chip.

Clocks
------

========  ===========  =========  ==============================
Clock     Function     Shift      Notes
========  ===========  =========  ==============================
core_clk  1.120 ns     10 ns      streams, data path, counters
apb_clk   10 ns        10 ns      APB slave
========  ===========  =========  ==============================

The two clocks are asynchronous to each other. Every crossing between them
is inside the top's own logic and goes through two-stage synchronizers, so
you can treat the clocks as asynchronous groups at the chip level. The macro
contains its own clock gates and clock trees. The sign-off uncertainty is
35 ps for setup and 8 ps for hold, with 5% OCV. Setup is closed at SS (0.63
V, 100 C) and hold at SS and FF.

Resets
------

core_rst_n and apb_rst_n are active low. They are asserted asynchronously
and released through a synchronizer in their own domain, so you can drive
them from any source in function mode and in any order. Hold each one low
for at least eight cycles of both clocks at power-up. In test mode the
synchronized resets are held released, so the reset pins act on the
synchronizers alone.

Port timing
-----------

=============================  =========  ===========  ============
Ports                          Clock      Input delay  Output delay
=============================  =========  ===========  ============
ingress and egress streams     core_clk   560 ps       560 ps
APB                            apb_clk    4.0 ns       4.0 ns
every port in scan shift       its clock  4.0 ns       4.0 ns
=============================  =========  ===========  ============

The budgets leave half of every core_clk cycle to the logic and wires
outside the macro. Ingress TREADY and egress TVALID also follow core_rst_n
through a combinational path, which closes the ports as soon as the core is
reset.

Pins and layers
---------------

The die is a 1.5:1 rectangle whose size follows from the partitions'
sizes. The specification, section Sizes and margins, derives it for the
present netlists, and it moves when a slice's height moves by a step (design
review, R17). The streams of ports 0 to 3 are on the west edge and those of
ports 4 to 7 on the east edge, each beside its own slice. The APB, clock,
reset, scan and test pins are on the south edge near the middle. The macro
uses M1 to M7, and its supply pins are on M7.

The static IR-drop limit of 2% is split into 0.8% for the top's grid and
1.2% inside each partition. If your chip grid feeds the macro, its own drop
adds to these.

Scan
----

There are twelve scan chains, selected by scan_en and test_mode. Chains 2\ *n*
and 2\ *n*\ +1 run through port slice *n*, chains 8 and 9 through the switch
core, chain 10 through the top's core_clk flops and chain 11 through its
apb_clk flops. Each chain stays within one clock domain, so you shift chain
11 on apb_clk and the others on core_clk, both at 100 MHz. The chains are
stitched during layout, which sets their lengths.

Hand-off views
--------------

The hand-off views of every level are GDS, LEF, Liberty, the Verilog
netlist, SPEF and the SDC of each mode, built from the checkout and the
installed tools, and none of them is committed. Today the Makefile builds
the partitions' LEF and Liberty from their placed databases (``make views``),
which the top's floorplan uses. The routed views and the GDS do not exist
yet. Once the base slice is routed, ``make eco`` builds the same views of the
functional change's revision from it.
