Runs
====

Every run below but the first stopped after placement, so setup is timed with ideal
clocks at SS (0.63 V, 100 C) with 5% derates and 35 ps of uncertainty, and
hold is not timed yet. Overflow is the count of gcell edges over capacity in
a trial global route, where one was run. Area is the standard-cell area after
placement, taps left out. The netlists are those of the first synthesis
(55,310 cells in a slice, 34,234 in the switch core). The slice runs before
the final one share one copy of the constraints, with 400 ps input and
870 ps output budgets at the partition ports.

====================================  ==========  =========  ========  ========  =========  ========  =======  ============
Run                                   Level       Reached    WNS (ps)  TNS (ns)  Hold       Overflow  DRC      Area (um2)
====================================  ==========  =========  ========  ========  =========  ========  =======  ============
Memory on its side, trial block       trial       grid       not run   not run   not run    not run   not run  n/a
Middle column, pins anywhere          psc_slice   placement  -337.2    -26.6     not timed  not run   not run  9,091
Middle column, sequencer regions      psc_slice   placement  -903.7    -68.5     not timed  not run   not run  9,235
Middle column, pins by port, regions  psc_slice   placement  -387.0    -51.2     not timed  not run   not run  9,232
Middle column, pins by port           psc_slice   placement  -255.2    -12.4     not timed  not run   not run  9,085
Middle column, both corners loaded    psc_slice   placement  -252.7    -24.4     not timed  34,527    not run  9,103
Band at 54%, first slice pins         psc_switch  placement  -270.2    -265.0    not timed  448,238   not run  5,564
Band at 30%, first slice pins         psc_switch  placement  -252.9    -262.4    not timed  60,482    not run  5,586
Scan pins on the south edge           psc_top     placement  -63.1     -0.50     not timed  not run   not run  not recorded
Final: memory stacks at the ends      psc_slice   placement  -56.8     -0.80     not timed  51,209    not run  9,234
Final: band at 54%                    psc_switch  placement  -261.4    -294.8    not timed  428,312   not run  5,574
Final: scan pins beside the band      psc_top     placement  -2.3      -0.002    not timed  not run   not run  2,624
====================================  ==========  =========  ========  ========  =========  ========  =======  ============

Each run that decided something has a record of its own:

- Slice memories in stacks at the slice's ends: why the small RAMs stand
  upright in a stack at each end of the slice.
- Slice pins by port, and the insert loop: why the pins facing the switch
  core are split by port and the sequencers get no placement region.
- Switch core band and its congestion: the band does not route at 54%.
- Top arrangement: the die and the partitions' places.
- Floorplan check on a broken layout: the check failing as it should.
