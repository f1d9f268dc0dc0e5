Runs
====

Runs up to the line-rate fixes stopped after placement, so their setup is
timed with ideal clocks at SS (0.63 V, 100 C) with 5% derates and 35 ps of
uncertainty, and hold is not timed. Later runs name the stage they reached:
global (global route), route (detailed route) or final (after the timing
ECO, on extracted wires, hold at FF). Overflow is the count of gcell edges
over capacity in a global route, where one was run, and DRC the router's
violations left. Area is the standard-cell area of the stage, taps left out.
The earliest runs used the netlists of the first synthesis (55,310 cells in a
slice, 34,234 in the switch core), with 400 ps input and 870 ps output
budgets at the slice's partition ports.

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
Tall band 158 um, grant RTL reshaped  psc_switch  placement  +22.0     0         not timed  45,827    not run  not recorded
Tall band 126 um                      psc_switch  placement  +14.1     0         not timed  2,935     not run  4,941
Tall band 158 um, bits interleaved    psc_switch  placement  -9.9      -0.38     not timed  31,117    not run  5,007
Tall band 120 um, bits interleaved    psc_switch  placement  -24.1     -0.024    not timed  27        not run  4,940
Tall band 120 um, density 0.58        psc_switch  placement  +23.0     0         not timed  2,276     not run  4,947
Slice pins in the inner 55 um, trial  psc_slice   placement  -466.2    -32.8     not timed  not run   not run  8,501
Top around the 120 um band            psc_top     placement  -96.9     -1.56     not timed  not run   not run  2,628
Tall band 120 um, detailed route      psc_switch  route      not run   not run   not timed  2,276     227,066  4,947
Band at 46%, detailed route           psc_switch  route      not run   not run   not timed  0         13,392   4,959
Band at 39%, detailed route           psc_switch  route      not run   not run   not timed  0         409      5,054
Tall band 130 um, pins two tracks     psc_switch  placement  +13.2     0         not timed  11,803    not run  4,951
Slice pins in the inner 60 um, trial  psc_slice   placement  -77.1     -3.05     not timed  not run   not run  8,517
Top around the 130 um band            psc_top     placement  -130.8    -1.57     not timed  not run   not run  2,645
Slice RTL as committed, own netlist   psc_slice   placement  -307.7    -113.4    not timed  41,008    not run  8,855
Slice writer and link list reshaped   psc_slice   placement  -109.4    -4.02     not timed  not run   not run  8,914
Slice walk copy, lane pair selects    psc_slice   placement  -117.3    -0.38     not timed  45,280    not run  8,960
Slice port flops in strips by pins    psc_slice   placement  -12.0     -0.017    not timed  40,697    not run  8,931
Slice TREADY by outcome               psc_slice   placement  -15.3     -0.060    not timed  41,422    not run  8,961
Slice at 45%, trial                   psc_slice   placement  -25.9     -0.39     not timed  49,257    not run  9,049
Slice bank pair strips, trial         psc_slice   placement  -81.0     -1.65     not timed  32,479    not run  8,998
Slice pair strips, data pins, trial   psc_slice   placement  -66.1     -1.00     not timed  41,860    not run  8,990
Slice column channels closed, trial   psc_slice   placement  -46.7     -0.32     not timed  36,805    not run  8,881
Slice queue picked by place           psc_slice   placement  -81.0     -3.44     not timed  not run   not run  8,992
Slice free cells picked               psc_slice   placement  -16.7     -0.127    not timed  not run   not run  9,008
Slice counts stepped                  psc_slice   placement  -124.2    -2.50     not timed  not run   not run  8,976
Slice link RAM at the stack's bottom  psc_slice   placement  +2.4      0         not timed  34,696    not run  8,906
Slice final, placement seed 7         psc_slice   placement  -8.2      -0.012    not timed  not run   not run  8,951
Slice final, placement seed 13        psc_slice   placement  +5.9      0         not timed  not run   not run  8,925
Integrated, no loop margin            psc_slice   placement  -518.3    -31.9     not timed  not run   not run  not recorded
Integrated, loop margin 250 ps        psc_slice   placement  -26.6     -0.238    not timed  not run   not run  not recorded
Integrated, band 130 um               psc_switch  placement  +19.3     0         not timed  not run   not run  not recorded
Integrated, side port gates           psc_top     placement  +53.3     0         not timed  not run   not run  not recorded
Budgets by route length, 48fc824      psc_slice   placement  -23.5     -0.039    not timed  not run   not run  not recorded
Budgets by route length, 48fc824      psc_switch  placement  +43.5     0         not timed  not run   not run  not recorded
Budgets by route length, 48fc824      psc_top     placement  -2.1      -0.002    not timed  not run   not run  not recorded
Line-rate fix as given, trial         psc_slice   placement  -379.2    -46.79    not timed  not run   not run  not recorded
Line-rate fixes, 10965d7              psc_slice   placement  +24.0     0         not timed  not run   not run  not recorded
Line-rate fixes, 10965d7              psc_switch  placement  +45.3     0         not timed  not run   not run  not recorded
Line-rate fixes, 10965d7              psc_top     placement  +36.9     0         not timed  not run   not run  not recorded
First pass, band at 54%               psc_switch  global     -104.6    not run   not timed  116,413   not run  4,918
Band at 40%, 90f4a8d                  psc_switch  final      +10.4     0         +14.7      7,779     0        5,046
First pass, slice at 56%              psc_slice   route      -235.0    not run   not timed  163,943   428,159  9,138
Slice pins and small RAMs, trial      psc_slice   global     +11.4     0         not timed  36,751    not run  not recorded
Switch pins bit by bit                psc_switch  route      -32.6     not run   +11.4      18,644    21,992   not recorded
Slice rebuilt, f50eaa8                psc_slice   route      -283.0    not run   +4.9       32,579    204,151  not recorded
Slice stream pins over channels       psc_slice   global     -520.4    not run   -57.9      47,904    not run  not recorded
Fix of R25, 741fc66                   psc_switch  route      -59.2     not run   +11.1      18,621    18,576   not recorded
Fix of R25, 741fc66                   psc_slice   route      -299.7    not run   -6.6       41,454    173,536  not recorded
Bank pairs by parity                  psc_switch  route      +5.3      not run   +7.7       20,288    0        not recorded
Bank pairs by parity                  psc_slice   placement  -393.6    -16.58    not timed  not run   not run  not recorded
Columns A, 16 um channels             psc_slice   global     -401.8    not run   not timed  165,412   not run  not recorded
Columns A2, no channel regions        psc_slice   global     -322.2    not run   not timed  155,140   not run  not recorded
Columns B, channel fan-out            psc_slice   global     -451.1    not run   not timed  383,896   not run  not recorded
Columns C, 12 um channels, fan-out    psc_slice   global     -337.6    not run   not timed  278,549   not run  not recorded
Columns C2, 12 um, wide fan-in rule   psc_slice   global     -378.8    not run   not timed  291,719   not run  not recorded
Columns D, 12 um, fan-in alone        psc_slice   global     -297.5    not run   not timed  121,549   not run  not recorded
Columns S1, 149 um tall at 54%        psc_switch  global     -59.4     not run   not timed  130,870   not run  not recorded
Columns S2, lanes first               psc_switch  global     -44.9     not run   not timed  134,111   not run  not recorded
Columns S3, 104 um tall at 54%        psc_switch  global     -78.4     not run   not timed  48,710    not run  not recorded
Columns S4, 104 um tall at 45%        psc_switch  route      -56.7     not run   +7.9       19,168    41,918   not recorded
Columns, 3a7b9ec                      psc_slice   route      -235.8    not run   -4.6       149,423   446,535  10,749
Columns at 39%, 7033da7               psc_switch  final      -0.1      -0.0001   +15.0      9,016     0        5,135
Columns, 3a7b9ec                      psc_top     final      -67.4     -0.80     +12.2      0         13       3,084
Field 45 um at 40%, t40               psc_slice   global     -106.9    -1.87     not timed  26,141    not run  not recorded
Field 80 um at 44%, no strips         psc_slice   global     -55.6     -1.44     not timed  9,642     not run  not recorded
Field 80 um, 207.792 um wide, fp      psc_slice   global     -140.3    -11.40    not timed  4,272     not run  not recorded
Field 80 um, fp, 3b8977e              psc_slice   route      -117.3    not run   -1.5       14,582    11,856   not recorded
Field 80 um at 22%, 3b8977e           psc_switch  final      +26.6     0         +12.7      3         0        5,233
Field 80 um, small RAMs v5, 24cce99   psc_slice   route      -147.7    not run   -13.8      5,904     22,105   10,205
Field 80 um, 24cce99                  psc_top     final      -120.7    -6.01     +13.2      1         0        3,419
Memory clock buffers, trial a         psc_slice   route      -48.8     not run   +5.6       4,998     1,725    not recorded
Memories ahead of data, fd33bae       psc_slice   route      -70.1     not run   +9.9       2,582     21       9,791
Link memory facing east, trial c      psc_slice   route      -50.8     not run   +11.7      3,081     63       not recorded
Strips behind small RAMs, trial d     psc_slice   route      -89.5     not run   +11.2      2,034     51       not recorded
Slice's extracted views, 0b945cf      psc_top     final      +5.5      0         +5.0       0         0        3,040
Rebuild, 528936a                      psc_slice   final      -33.0     -0.13     +9.0       2,497     21       9,896
Thinned corners, clusters, trial B    psc_slice   route      -66.7     not run   +4.1       4,516     2,071    not recorded
Thinned corners, shift, trial D       psc_slice   route      -84.5     not run   -0.5       9,781     10,182   not recorded
Memory shift, trial F                 psc_slice   global     -140.5    not run   +11.4      6,206     4,517    not recorded
Mesh at 5.4 um, trial                 psc_top     final      -2.5      -0.01     +8.0       1         0        3,036
Slices' M6 straps, 55a5445            psc_top     final      +21.4     0         +5.0       1         0        3,066
Small memories 0.1 W west, trial      psc_slice   global     -250.1    not run   not timed  1,649     not run  not recorded
Read order of R37, 55daee1            psc_slice   final      -30.2     not run   +9.5       3,441     2        not recorded
RTL mends R36 to R39, 06f2e84         psc_slice   final      -22.8     not run   +9.4       3,256     0        10,165
RTL mends R36 to R39, 06f2e84         psc_top     final      +2.2      not run   +3.8       1         0        not recorded
Waiting head reads, 717dc97           psc_slice   final      -27.8     not run   +9.0       6,233     44       not recorded
Waiting head reads, 717dc97           psc_top     final      +8.4      not run   +9.4       1         0        not recorded
Memory clocks balanced, trial 1       psc_slice   global     -137.8    not run   -14.0      16,441    not run  not recorded
Balance after setup repair, trial 2   psc_slice   global     -52.0     not run   +1.7       7,927     not run  not recorded
Link RAM band, trial 3                psc_slice   route      -8.7      not run   +4.7       3,333     1        not recorded
Band, pin strip, balance, trial 5     psc_slice   route      -21.8     not run   +9.2       737       0        not recorded
Balance at global route, trial 4      psc_slice   route      -230.5    not run   +9.8       3,333     1,008    not recorded
Memory clock balance, 80a8670         psc_slice   final      -18.7     -0.30     +7.9       737       0        10,243
Memory clock balance, 80a8670         psc_top     final      +1.8      0         +3.5       0         0        3,198
Scan inputs cut for setup, c9e6609    psc_top     final      +3.1      0         +1.5       0         0        3,199
====================================  ==========  =========  ========  ========  =========  ========  =======  ============

Each run that decided something has a record of its own:

- Slice memories in stacks at the slice's ends: why the small RAMs stand
  upright in a stack at each end of the slice.
- Slice pins by port, and the insert loop: why the pins facing the switch
  core are split by port and the sequencers get no placement region.
- Switch core band and its congestion: the band does not route at 54%.
- Top arrangement: the die and the partitions' places.
- Floorplan check on a broken layout: the check failing as it should.
- Switch core as a tall band at the slices' inner ends: the reshaped read
  grants and concentrators, and the band's size from its track demand.
- Top around the tall switch band: the die and the partitions' places for
  the band of 120 um.
- Slice source port timing: the RTL steps, the port flop strips and the
  stack order that took the slice from -307.7 ps to about 0, on netlists of
  the present RTL.
- Slice congestion over the banks: where the slice's overflow comes from,
  and the floorplan trials that did not remove it.
- Integrated placement of every level: the insert loop's synthesis margin,
  the port gates on each side of the die and the budgets split by route
  length, which took all three levels within 25 ps of the period.
- Egress line-rate shortfall: the two causes of the late egress beats and
  their fixes.
- Placed-design checks on a broken constraint file: the CI check failing as
  it should.
- Switch core routed at 40%: why the band is sized for 40% and not the
  starting 54%.
- Slice street and pins: the slice's first route, the pin and memory moves
  that cut its congestion by three quarters, and the pin and budget rules
  that the mirrored slices and the streams over the slices set.
- Slice stream pins over the channels, and turned banks: the third
  floorplan of the slice at 56%, a probe of turned banks, and the cut counts
  that show why the street cannot carry the slice's east-west traffic.
- Fix of R25 taken back: the fix that let a source end two cells a cycle,
  its tests, and the switch core's route that it broke.
- Floorplan in columns at global route: the slice's and the switch core's
  versions in the new outline, judged at global route.
- Floorplan in columns, first build: every level built in columns, and
  where each level stands.
- Bank pairs by parity in the read grants: the parity rule of R27, the
  clash order and start rule that its failing runs asked for, and the
  layout of both partitions built from them.
- Facing field and street at global route: why the slice's facing pins
  span 80 um and the slice stands at 35.6%, the switch core at 22%, and the
  builds and trials of that floorplan.
- Lockstep run at commit 41b4756: the present RTL against the first
  accepted RTL on the sustained workload, with no difference at any port.
- Memory clocks, delay cells and the slice's route: why the slice's detailed
  route stalled at the mouth of bank channel 3, the memory clocks and hold
  cells that took it from 22,105 violations to 21, and the sign-off of that
  build.
- Rebuild, slice trials and the top's power grid: every level built again
  on a new machine, the slice trials for R32 to R34 that made its route
  worse, and the top's M6 straps over the slices for R35, with the drop in
  the judged model and with each slice's current spread along its straps.
- RTL mends R36 to R39 and every level laid out again: the tests that
  failed before the mends, the slice's clean route and the reroute of the
  timing ECO's last shorts in the final stage, a trial of the small
  memories shifted west, and the sign-off of that build.
- Waiting head reads for R37 and a new layout: the test that found beat 8
  late after the first mend of R37, the steps of the read order that the
  source's probe showed failing, the cut of the scan inputs with its trace,
  the slice's route that kept 44 violations, the view's minimum period and
  the extraction behind it.
- Memory clock balance and link RAM bands: the memories clocked far from
  the balance of their setup slacks, the crowded corner of port 1's link
  RAM, the trials of balance and bands, and the sign-off of the build of
  commit 80a8670.
