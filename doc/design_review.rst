Itapua-PSC design review
========================

Before design work started, the plan of Itapua-PSC was checked against the
customer's requirements by working concrete cases through it step by step
and recomputing its budgets. Only faults that could be shown with a failing
case were reported. Every finding up to R14 has been fixed in the
specification, and each one is covered by a testbench run or a layout
run of this repository. The runs named ``test=...`` are plusargs of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With one read lane per source, egress 1 cuts through a frame from
       source 1 while egress 0 turns to a stored frame on the same source.
       Both egresses get 8 bytes a cycle (57% of line rate) for about 500
       cycles, and egress 1 leaves gaps within its frame. The throughput
       figure counted only ingress acceptance and did not see this.
     - serious
     - Two read lanes per source on different banks, which makes 2,048
       read-data wires into the switch core. Frames under way are granted
       first. The throughput figure also counts egress underrun against a
       MAC that sends 14 bytes a cycle.
     - ``test=shared_source``, ``test=workload``
     - passes: ``test=shared_source`` and ``test=workload``
       (line_rate_pct 100.00, seeds 1 to 6)
   * - R2
     - With one held offer per port, three ports send 64-byte frames to
       egress 0. Its sequencer fills after 96 cycles, the next descriptor has
       nowhere to go, and each source leaks a ninth of a cell per cycle
       until its TREADY stays low for good.
     - serious
     - A four-entry descriptor queue per ingress port. TREADY falls at a
       frame's first beat while the queue is full, so a full sequencer holds
       back its sources instead of dropping.
     - ``test=hotspot``: no frame lost, and every free list whole after the
       drain
     - passes: ``test=hotspot``
   * - R3
     - The concentrator's pointer moved every cycle. With credits returning
       every 6 or 8 cycles it stood at the same places whenever a credit
       came back, and a model of the plan gave one port no pass in 200,000
       cycles while two others took all. The starved port then blocked its
       traffic to every egress. The read grants had the same rule.
     - serious
     - A round robin that moves one place past the last winner, in every
       concentrator and in the read grants.
     - ``test=hotspot`` with 64-, 92- and 128-byte frames, with an
       assertion that a waiting offer passes within seven passes
     - passes: ``test=hotspot``. The seven-pass bound is checked at the
       ports as a bound on the per-source frame counts
   * - R4
     - Two readers that alternate on one source read each bank in
       successive cycles. An in-order write buffer then retires one beat
       every two cycles against 0.875 arriving, and TREADY falls within
       about 11 cycles.
     - serious
     - One hold register per bank, written in any cycle in which its bank
       is not read. Readers count only the contiguous written prefix of a
       frame.
     - ``test=shared_source``: ingress TREADY never falls
     - passes: ``test=shared_source``
   * - R5
     - A reader context learned a new frame's head only at its first grant,
       so each frame start cost one or two idle grant cycles. 65-byte frames
       then need 7 cycles against 6.07 on the wire, and 49 frame sizes from
       65 to 161 bytes fall below line rate.
     - serious
     - The descriptor is offered once the first cell is written, the switch
       core grants beats 0 to 3 without a report, and the next frame's head
       is forwarded to its context. The latency becomes 16 cycles.
     - ``test=short_frames`` with back-to-back 65-byte frames, and
       ``test=latency`` at 20 cycles or less
     - passes: ``test=short_frames`` and ``test=latency`` (17 cycles)
   * - R6
     - A descriptor held at its source while its egress is paused for 5,000
       ticks entered the array unaged. Compared by a wrapped tick it landed
       out of order, the comparisons along the array were no longer
       monotonic, and the shift turned [F, K2] into [K1, K2, K1]. One frame
       was lost with its cells and another sent twice.
     - serious
     - Waiting descriptors have their tick clamped at the source to an age
       of 1,024 ticks, a key of that age is aged, and aged keys of one rank
       compare equal. TICK_INTERVAL is a register, so a test can wrap the
       tick quickly.
     - ``test=paused_egress`` with TICK_INTERVAL at 1 over several tick
       wraps, and ``test=priority``
     - passes: ``test=paused_egress``
   * - R7
     - core_rst_n falls mid-frame. TREADY comes from a flop behind a
       synchronizer and a partition register, so it stays high for two more
       edges, and the MAC completes transfers that the reset then drops.
       PREADY had the same fault.
     - serious
     - Ingress TREADY, egress TVALID and PREADY are gated with the
       asynchronously asserted reset, and the stream ports stay closed
       until the free list is built.
     - ``test=core_reset`` and ``test=apb_reset``, each with a transfer
       offered on the edge after assertion and an access in the first cycle
       after release
     - passes: ``test=core_reset`` and ``test=apb_reset``
   * - R8
     - Eight upright banks (133.76 um) and four pin channels of about 12 um
       (about 400 wires each) do not fit a 152 um slice, and the logic band
       came to 81% standard-cell density.
     - serious
     - The slice is derived from the bank row (about 182 um), utilization is
       defined, and the die is derived again (about 380 x 253 um) with a
       middle band for the switch core.
     - The first floorplan and placement, checked by
       scripts/check_floorplan.tcl (``make check-floorplan``)
     - placed: slice 219.888 x 123.12 um at 56.0%, die 503.5 x 335.6 um,
       floorplan check passes
   * - R9
     - The ECO's rank map (an inverter and an AND3, about 65 ps at SS) lands
       at the head of the single-cycle insert loop, where the base revision
       had only wires. 150 added cells cannot win that time back.
     - serious
     - A kept class-to-rank table of tie cells and a multiplexer per rank
       bit, the same cells in both revisions. The ECO changes only ties.
     - Placed timing of the slice with the rank table, and the ECO
       revision's sign-off run
     - met at placement: the slice, rank tables included, places at +24.0 ps
   * - R10
     - The descriptor was formed at beat 0, so its length was zero for every
       legal frame.
     - minor
     - The offer follows the first cell, so minimum frames carry their
       length. Queued descriptors take the length at TLAST, and the egress
       counts mismatches.
     - ``test=length``
     - passes: ``test=length``
   * - R11
     - The switch core at 54% needs 4,815 um2, not 4,400 um2, and 152 x 114
       um gives a slice 57.3%, not 56%.
     - minor
     - The sizes are derived again and marked as first estimates until the
       first synthesis.
     - The first synthesis and floorplan, checked by
       ``make check-floorplan``
     - done: see the specification, section Measured sizes
   * - R12
     - The insert crossing (about 100 ps) fed the single-cycle insert loop
       directly, against the plan's own rule that partition inputs are
       registered.
     - minor
     - The insert group is registered at the slice input.
     - Placed timing of the sequencer
     - met at placement: the sequencers have about +72 ps
   * - R13
     - The RAMs' 50 ps hold at FF needs one or two delay cells on each of
       about 1,800 RAM inputs per slice, which the cell budget left out.
     - minor
     - Budgeted at about 10% of a slice.
     - Hold at the fast corner in the slice's sign-off run, not yet run
     - not run: hold is not timed yet
   * - R14
     - The link RAM load was given as one cell every four cycles, which
       65-byte frames break with a cell every 2.5 to 3 cycles.
     - minor
     - Restated from the average cell rate per frame size. Since the head
       entry also carries the second cell's size, 65-byte frames keep the
       write port busy in 5 / 6.07 = 82% of cycles and the read port in
       3 / 6.07 = 49%. The writer and the size write take three of the 6.07
       slots, which leaves three for the two free-list appends.
     - ``test=short_frames``
     - passes: ``test=short_frames`` for seeds 1 to 6
   * - R15
     - The switch core at 54% has no layout that routes. A band of 120 x
       64.8 um at 53.8%, with about the area of the 130 x 59.4 um band and
       a fifth of its global overflow (2,276 against 11,803 gcell edges),
       left 227,066 violations in detailed routing, and the router stopped.
       At 46.1% it stopped at 13,392. Only 120 x 89.6 um at 38.9% converged,
       to 409 violations at pins one track apart. The 130 x 59.4 um band
       has not been routed in detail.
     - serious
     - None in the floorplan alone, because the starting utilization of 54%
       is the customer's. Either the switch core takes about 130 x 83 um
       (39%), which makes the die about 538 x 359 um, or the read crossbar
       carries fewer wires across the band. Both are changes of the
       architecture and need a decision.
     - A detailed route of the switch core at its final floorplan, and the
       switch core's sign-off run
     - not met: the switch core is laid out at 40% in a band of 130 x
       79.92 um, which routed in detail with no violation. At 54% its global
       route needed 102.8% of the tracks (run record "Switch core routed at
       40%"). The customer's starting utilization of 54% is therefore
       missed. In the floorplan in columns the switch core is 85.644 x
       125.28 um at 39%, after three outlines at 54% overflowed at global
       route (run record "Floorplan in columns at global route"). With the
       facing fields of 80 um that the slice needs (R31), the switch core is
       106.164 x 179.28 um at 22%
   * - R16
     - With its pins to the switch core in the inner 60 um, the slice
       misses setup after placement by 26.6 ps on 18 endpoints. Nine of
       them, the worst four included, start at read_grant_* (400 ps input
       delay) and end in the link list or the cell writer, whose port 0
       copy stands at the west end, about 200 um from those pins.
       reader_ready_end[5] misses its 250 ps output share by 6.2 ps. The
       slice runs that met setup had these pins on a 145 um stretch. In the
       top placement the grants reach the slices at 170 to 190 ps, so about
       200 ps of the 400 ps input budget is not used.
     - serious
     - Split the crossings over the 10 um channel (offer, insert, release,
       read request, read grant, reports, lanes and deliver groups) as
       300 ps for the sender, 50 ps of route and 770 ps for the receiver,
       which is an output delay of 820 ps and an input delay of 350 ps. The
       status, tick, reset, clock-enable and scan groups keep 870 ps and
       400 ps, because the top routes them to its own logic. The internal
       misses (port 1's cell writer into its link RAM, -18.9 ps, and the
       reader walk, -5.5 ps) still need placement or RTL work.
     - A recorded placement of the slice with its final pins and budgets,
       then the slice's sign-off timing and the flat timing across the
       hierarchy
     - met at placement. The budgets between a slice and the switch core
       are now 820 ps out and 350 ps in. Before the line-rate fixes the
       placed slice stood at -23.5 ps and the switch core at +43.5 ps, and
       with them at +24.0 ps and +45.3 ps (run record "Integrated placement
       of every level"). Sign-off timing and flat timing are not run yet.
   * - R17
     - The die of 497.016 x 331.29 um holds slices 120.96 um tall. A slice
       of 219.888 x 123.12 um, which the first synthesis and the present
       netlist (8,257 um2 of cells) both give, needs 2 x 123.12 + 2 x 9.984
       + 59.4 = 325.61 um of height. That leaves 2.84 um at the north and
       south edges against the 5 um margin of the top's floorplan, which
       then makes the die 503.496 x 335.61 um. The slice's height is the
       56% height rounded to 2.16 um, so it changes at about 8,244 um2 of
       cells, and a few hundred cells move the die by 6.5 x 4.3 um and every
       partition's place with it.
     - minor
     - Set the slice's height to 123.12 um instead of rounding it from each
       netlist, since the floorplan check allows 1.5 points of
       utilization. Take the die as 503.496 x 335.61 um and place the top
       again on the final slice views.
     - The top's floorplan and placement on the final slice views, checked
       by ``make check-floorplan``
     - open. The floorplan in columns derives the die again from the
       partitions' sizes, and one step of the slice's height still moves it
       (the specification, section Sizes and margins)
   * - R18
     - A frame of 129 to 144 bytes ends with beat 8 in its third cell. Beat
       7 writes the second cell's entry, so the size write falls in the next
       cycle and holds beat 8 back. When the next frame's first beat follows
       beat 8 directly, the two-entry ingress buffer is full and TREADY falls
       for one cycle after that first beat. The interface specification
       said that TREADY falls within a frame of 64 bytes or more only for an
       empty free list, and BACKPRESSURE_CYCLES counts one cycle per such
       frame. Frames that arrive at line rate leave a gap of at least one
       cycle and are not affected.
     - minor
     - Add the case to the list of reasons for a low TREADY in the interface
       specification. Line rate is kept, because the next frame's second
       beat is then accepted two edges after its first.
     - ``test=short_frames``, whose held-beats phase sends 24 frames of 129
       to 144 bytes back to back into sources 0 and 4 and allows a low
       TREADY only in the cycle that the interface specification names
     - fixed in the interface specification, and ``test=short_frames``
       passes: TREADY is low for one cycle in each of the 23 frames that
       follow such a frame, and at no other cycle of the phase
   * - R19
     - An egress B that has fallen behind on 65-byte frames from source S
       reads them back to back while egress A reads a stored 9,216-byte
       frame from S. A cycle model of the read-grant rules (not the RTL)
       gives B 88 to 92 frames in A's 660 cycles, against 108.7 at line rate
       (81% to 85%). Frames of 80 and 129 bytes give 88 against 92.4 and 57
       to 61 against 62. If S goes on sending to B at line rate, B's backlog
       grows by about 17 frames during A's frame. B's sequencer (24 entries)
       and S's descriptor queue then fill, and S's TREADY falls at a frame
       start, although no egress is offered more than line rate on average.
       The specification's Read grants section states the slow reading but
       not this outcome.
     - minor
     - None in the grant rules, because letting a start follow a read of
       bank 0 breaks the bank argument for the cell writer. State in the
       interface specification that such an egress catches up only once no
       other frame of the source is under way, or give the start a priority
       over a frame under way that has credit to spare.
     - A directed run that pauses egress B until about 20 frames of 65 bytes
       from S wait, then lets A read a stored 9,216-byte frame from S while S
       goes on sending to B at line rate, and checks S's TREADY
     - open
   * - R20
     - Ports 0 and 1 each store 255 cells of class 0 frames for the other's
       paused egress and then take a class 7 frame for their own egress
       into the last free cell. Both egresses are released. No deadlock
       follows, but the interface specification said that a paused source
       stores 256 cells before its TREADY falls. A frame that goes on past
       its last free cell cannot finish that cell, because the cell's link
       entry must name the next one. With one free cell the class 7 frame's
       first cell stays incomplete, so its descriptor is not offered until
       cells come free.
     - minor
     - The interface specification, section Storage at an ingress port,
       states which beats take a cell, that TREADY falls before them while
       no cell is free, and what a paused source can store.
     - ``test=hotspot``, whose last-cells phase leaves 1, 2 and 3 cells free
       and watches the progress of every egress after the release
     - fixed in the interface specification, and ``test=hotspot`` passes:
       the class 7 frames stop after 3, 7 and 11 beats, and every frame
       leaves after the release
   * - R21
     - The slice's logic band cannot hold the slice's logic and also take
       its stream wires. In this floorplan the logic and every east-west
       wire share the street under the bank row, with the 612 stream pins on
       its west edge. The banks block M1 to M4 and
       M5 runs vertically, so the street has only M2 and M4 for horizontal
       wires, and a global route of the slice at 56% uses 104% of M2 and 98%
       of M4 there.
     - serious
     - Each port's stream pins stand on the north edge over its own banks,
       its pins to the switch core on the south edge under its own logic,
       and the link and descriptor RAMs at the ends of the street, so that
       the bank row spans the slice. The rest needs a lane select local to
       each bank pair, or relief on utilization or layers.
     - A global and detailed route of the slice at its final floorplan
     - open: the partial fix cut the gcell edges over at global route from
       145,713 to 36,751, but about 30% of the slice still asks for more
       than detailed routing can fill (run record "Slice street and pins").
       The floorplan in columns replaces this floorplan, and R28 follows
       its street
   * - R22
     - Egress 0 reads a 9,216-byte frame, and a class 0 frame for egress 0
       waits. Ten cycles after the first frame starts, a class 7 frame for
       egress 0 is accepted. The specification said only that the egress
       takes a descriptor when it has no next frame, which leaves open
       whether the class 7 frame overtakes the waiting class 0 frame. The
       design takes the next frame as soon as the egress has none, so the
       class 7 frame waits behind the current frame and the next one, even
       when that frame reached the sequencer about 8 cycles before it.
     - minor
     - The interface specification, section Order of frames at an egress
       port, states when the egress takes its next frame, and that a frame
       of any class inserted later waits behind the frame being read and
       the next frame, up to about 1,320 cycles behind two 9,216-byte
       frames.
     - ``test=priority``, whose late-class-7 phase requires the class 7
       frame ahead of the second waiting class 0 frame, and behind the
       first one where that frame was in the sequencer more than 20 cycles
       before it
     - fixed in the interface specification, and ``test=priority`` passes:
       the class 7 frame leaves third at egresses 0 and 4
   * - R23
     - With seed 4 of ``test=short_frames`` the link list's spill queue of
       four overflowed and a freed cell was lost. The free list went on
       fetching from its chain while freed cells waited in the spill queue,
       so the queue did not drain.
     - serious
     - Refill the writer's prefetch queue from the spill queue before the
       free list's chain, deepen the spill queue to eight, and hold back a
       writer beat that would finish a cell while six or more entries are
       used.
     - ``test=short_frames`` with seeds 2, 4 and 6
     - fixed: no cell is lost, and the spill queue holds at most three
       entries, so no run has exercised the hold-back at six
   * - R24
     - Two egresses read back-to-back 65-byte frames from one source. The
       read banks repeat as {0, 3}, {0, 1}, {2}, which both bank rules of
       the read grants allow, so bank 0 is read in two cycles of three. The
       writer then gets bank 0 in a third of the cycles, against the 0.4
       writes a cycle that 65-byte frames at one beat per cycle need, and
       ingress TREADY falls for 4 to 10 cycles (seeds 2 and 4), for a reason
       that the interface specification does not list. The specification,
       section Sizes and margins, Bank conflicts, said that the writer never
       waits at any rate up to one beat per cycle. At line rate (6.07 cycles
       a frame) bank 0 needs 0.33 writes a cycle, which just fits.
     - minor
     - The read grants keep the pattern. The interface specification
       promises the bank result at line rate only. Above line rate it lets
       TREADY fall for frames of 65 to 80 bytes, while the port still takes
       them at one frame in six cycles or faster, which is at least line
       rate, because the first bank rule leaves bank 0 free in one cycle of
       three. The short-frame runs' held-beats phase holds its 65-byte
       frames at one beat a cycle to that rule.
     - ``test=stored_pairs``, whose bank-wait phase releases two egresses
       three cycles apart on 20 stored 65-byte frames each while their
       source takes 40 more, at line rate and at one beat a cycle, and
       ``test=short_frames`` with seeds 2 and 4
     - fixed in the interface specification, and ``test=stored_pairs``
       passes: in 8 bursts of 40 frames at line rate TREADY never fell, and
       in 32 at one beat a cycle, with every source read by every egress, it
       fell for 40 or 41 cycles in each, at most 8 in a row, with every
       burst taken in 240 or 241 cycles against 243 on the wire. Seeds 2
       and 4 also pass on the RTL from before the fix of R25, where TREADY
       fell for up to 10 cycles at one port
   * - R25
     - The read grants allow one cell end per source per cycle, because the
       link list takes one freed cell a cycle. An egress that loses this
       clash twice within one 7-beat frame takes a beat one cycle after the
       MAC needs it (seeds 6, 7 and 8).
     - serious
     - A link list that takes two freed cells a cycle, and the clash rule
       dropped from the read grants. The writer now holds back its cell ends
       from five spilled cells, so that the spill queue of eight still cannot
       overflow. Seed 8 failed for another reason, which seed 6 also showed
       once the clash was gone. A frame of nine beats, read close behind the
       writer, waited up to four cycles for its two walks behind the walks of
       a long frame and the head reads of other egresses. The walk of a
       context that holds at most two cells of its frame, counting the one
       being read, now goes first.
     - ``test=stored_pairs``, ``test=short_frames`` with seeds 6 to 8, and
       seeds 1 to 24 of ``test=short_frames``, ``test=shared_source`` and
       ``test=hotspot``
     - fixed: all these runs pass, where seeds 6, 7, 8 and 10 failed before.
       Seeds 6 to 8 are among the sign-off runs, and each still finds one
       late beat on the RTL from before the fix. Seeds 2, 4 and 16 also pass
       now, and the bank pattern of R24 that they showed is still allowed
       above line rate. The first accepted RTL differs from cycle 449 on, where
       egress 7 shows a beat one cycle earlier, because it kept two cell
       ends apart five cycles before. The lockstep run's reference now
       carries the clash rule and the link list of this fix, and the run
       passes
   * - R26
     - The stream wires cross a slice from the die edge to its north edge
       with no buffer, and arrive up to 907 ps after the clock, against the
       slice's budget of 760 ps. Inside the slice, ingress TVALID enables the
       ingress buffer's clock gates directly, and the gates are clocked about
       200 ps ahead of the registers that they feed, so after the clock tree
       the gates' enable misses by 133 ps even at 760 ps.
     - serious
     - A register for each stream input at the slice's pins, which costs one
       cycle of latency (17 of 20 cycles used), or stream pins back on the
       slice's die edge in the street with a new answer to the street's
       congestion.
     - Setup of the slice and the top in the first full pass (run record
       "First full pass")
     - met on the build of 0b945cf, narrowly. The floorplan in columns
       takes the second fix. The stream pins
       stand at the slice's die-edge end of the street, the slice's stream
       budget is 620 ps, and no register was added. The top's sign-off then
       missed by 71.4 ps where it had missed by 421.4 ps, on TVALID into the
       slices' clock gates, and only 30 of 13,976 endpoints missed (run record
       "Floorplan in columns, first build"). With the register strips
       removed for routing (R31), the top missed by 131.6 ps on TREADY,
       TVALID and TLAST into the slices, 399 of 13,976 endpoints, on the
       slice's placement views. On the build of 0b945cf, with the slice's
       new memory clocks (R32) and its views from its extracted wires, and
       with every stage of the top redone against those views, the top
       meets setup on every stream input (sign-off in groups, worst +9.2 ps
       at TVALID into u_slice0), but these inputs remain the top's worst
       paths and keep little margin. The gates themselves are unchanged
   * - R27
     - In the slice's floorplan in columns, a bank pair whose two banks can
       be read in one cycle sends about 420 nets down its channel (beat and
       cell number in, two read beats out, addresses and control), which is
       72% of the vertical tracks of a 12 um channel before pin access and
       straps. The pairs were banks 0 and 1 and banks 2 and 3, and the read
       grants gave a source's two reads to any two banks, so both banks of a
       pair could be read in one cycle. The channels would need about 16 um,
       and the street then holds 81% of the slice's cells.
     - serious
     - Banks 0 and 2 and banks 1 and 3 form the pairs, and the read grants
       give a source's two reads in one cycle only to banks of different
       parity. Each pair then has one select register and sends one read
       beat down its channel (about 295 nets, 12 um channels), and each lane
       register takes the beat of its own bank's parity. The parity rule
       alone failed two runs. In ``test=workload`` a long frame that waited
       for credits also won the clash that its wait caused, and a frame of
       eight beats beside it lost two cycles (line_rate_pct 99.99, three late
       beats). In ``test=short_frames`` a start can stand only one bank from
       a frame under way, so two readers of short stored frames read bank 0
       in two of every three cycles, and TREADY fell for 5 and 10 cycles. In
       a clash the frame granted in the last cycle now goes first, and while
       a frame is under way a frame start waits two cycles after a read of
       bank 0.
     - Every run of the design's list, seeds 1 to 24 of
       ``test=short_frames``, ``test=shared_source``, ``test=hotspot`` and
       ``test=stored_pairs``, seeds 1 to 24 of ``test=workload`` and
       ``test=latency``, and the lockstep run. Assertions in the read grants
       and the source reader check that the two grants of a source differ in
       parity.
     - fixed in the RTL: all these runs pass, with line_rate_pct 100.00 and
       latency_cycles 17 as before, and the lockstep run compares 21,837
       cycles with no difference. The channels were not routed then,
       because the floorplan in columns was not built yet (see R29)
   * - R28
     - The floorplan in columns leaves the slice's logic in the street under
       the bank row. If the 12 um channels take only each pair's hold
       registers and read select, about 600 um2, the street holds 7,867 of
       the slice's 8,467 um2 of cells on 10,643 um2 of free area (74%),
       while the slice as a whole stands at 56%. The insert loop and about
       900 nets that cross the street's middle all run there.
     - serious
     - Area is budgeted by region. The channels also take logic whose nets
       leave them only downward into the street, and one slice alone goes
       through global routing in the new outline, with its regions in force,
       before the die is fixed.
     - Global routes of the slice alone in the new outline, versions A to D,
       with the density of each region (run record "Floorplan in columns at
       global route")
     - not met at 56%: the slice is laid out at 36.6% with a street of
       87.72 um (R31). At 56%, version D was the best floorplan. Its channels hold their
       banks' own fan-in, and the street holds 7,199 of 8,470 um2 of cells
       in 10,063 um2 (72%), the channels 1,271 um2 in 3,369 um2 (38%).
       Versions with more logic in the channels overflowed the channels
       themselves. The global route of version D still overflows by 121,549
       tracks, mostly on M2 and M4. The flow's routing stage of this
       floorplan overflows by 149,423 tracks at global route and leaves
       446,535 violations after its detailed route
   * - R29
     - A bank's wires leave only through its channel, on M3 and on M5 over
       the channel, because M2 and M4 are blocked over the bank and an M5
       track there can be reached only above a pin. A 12 um channel has 333
       M3 and 250 M5 tracks. A pair whose two banks can be read in one cycle
       sends about 420 nets down its channel, 72% of these tracks before pin
       access and straps.
     - serious
     - Banks 0 and 2 and banks 1 and 3 form the pairs, and a source's two
       reads in one cycle go to banks of different parity (R27). Each pair
       then sends one read beat down its channel, about 295 nets, and the
       channels stay at 12 um.
     - The slice's global routes with 12 um channels, versions C, C2 and D
       (run record "Floorplan in columns at global route"), and the runs of
       the parity rule (run record "Bank pairs by parity in the read
       grants")
     - fixed in the RTL and the floorplan: the runs of R27 pass, and the
       slice is built with channels of 12.028 um. The channels' own vertical
       usage has not been reported, and the slice does not route yet (R28)
   * - R30
     - The plan's latency table counts one cycle for each visit of the
       switch core, although the switch core registers both its inputs and
       its outputs. Counted with two cycles a visit, beat 0 leaves in cycle
       20, with no cycle to spare.
     - minor
     - None. The recount does not describe the built design, so the
       latency is measured instead.
     - ``test=latency``
     - not a fault of the built design: ``test=latency`` measures 17
       cycles against the limit of 20. The floorplan in columns answers R26
       with a stream budget of 620 ps at the slice instead of a register at
       the stream pins, so the latency stays at 17 cycles
   * - R31
     - The slice leaves its east edge only on M2 and M4, about 33 tracks a
       micron after the router's adjustments. Its 1,302 facing pins on a
       field of 45 um are 29 a micron, so the pins alone take almost every
       track, and the nets that fan out of the field overflow M3 and M5 as
       well. At 40% the slice still overflowed by 26,141 tracks, most of it
       behind the east edge. The west register strip took the egress FIFOs
       (TREADY reaches them within three levels of logic), and all 1,519
       registers' wires crossed its inner side.
     - serious
     - The facing field spans 80 um (16 pins a micron), the slice's street
       is sized to hold it, the register strips are removed, and the switch
       core is as tall as two fields and 106 um wide for the crossbar's
       longer vertical wires. The slice is 36.6% and the switch core 22%,
       and the die grows to 195,256 um2 at 1.5:1.
     - Global routes of eleven slice and four switch-core outlines (run
       record "Facing field and street at global route")
     - fixed in the floorplan: global overflow of 4,272 tracks in the slice
       and 6 in the switch core before the clock tree. The starting
       utilizations and the area goal are missed (R15, R28)
   * - R32
     - Each memory's clock pin stands at the far end of its 84 um edge, and
       hung on the nearest leaf of the register tree the memory was clocked
       76 to 138 ps after that leaf's registers, while its inputs ask 50 ps
       of hold. Hold repair added up to ten buffers to each write input,
       1,594 in all, and the slice took 9,130 hold buffers, most of them
       chains of the kit's smallest buffer at scan inputs. In bank channel 3
       the write inputs' chains left the channel and came back, so 1,115
       nets crossed its 18.5 um mouth, which holds about 760 vertical
       tracks, against about 660 at the other channels, and the detailed
       route stalled at 22,105 violations.
     - serious
     - Each memory's clock pin takes a buffer of its own beside it, fed from
       the nearest net of the tree whose arrival clocks the memory 40 ps
       before the nearest leaf's registers, and the bank memories earlier
       still where their earliest input data need it, up to 120 ps. Hold
       repair may use the kit's delay cells.
     - Trials of the clock tree and routing stages (run record "Memory
       clocks, delay cells and the slice's route") and the slice's whole
       sign-off run on the build of fd33bae
     - fixed in the flow: 2,314 hold buffers after the tree instead of
       6,211, 642 nets at channel 3's mouth, and 21 router violations left
       instead of 22,105. The slice laid out from the RTL of R36 to R39
       routes clean: its routing stage leaves no violation, and the final
       stage routes again the nets of the 4 shorts that the timing ECO's
       route leaves at port 0's link memory (run record "RTL mends R36 to
       R39 and every level laid out again"). The global route still
       overflows over port 1's link memory
   * - R33
     - Port 1's descriptor memory B (``g_port[1].u_sequencer.u_ram_b``, a
       register file 6.08 um wide) stands under one VSS strap of the slice's M5 grid, whose straps repeat every
       5.4 um, and its VSS drops by 2.11% against the partition's 1.2%;
       the same memory of port 0 stands under two.
     - serious
     - Straps over the small memories at half the pitch, so that each
       takes at least two of each supply.
     - The slice's whole sign-off run on the build of fd33bae (check ir);
       trials D and F of the run record "Rebuild, slice trials and the
       top's power grid"
     - open: straps over the small memories at half the pitch lost their
       ground straps in the grid generator, and shifting the small memories
       by up to 1.06 um, so that each rail's straps reach every point of
       their supply stripes within 2.95 um, narrowed the pocket beside port
       1's link memory and left the slice's route with 4,517 to 10,182
       violations
   * - R34
     - The slice's clock slew at the registers reaches 124.0 ps at TT
       against the specification's 60 ps, at 1,492 of 11,505 clock pins
       (118.5 ps at 1,381 pins before the mends of R36 and R37).
       The leaf nets of the clock gates' trees span up to 40 um (the tree's
       cluster diameter) with about 21 registers each, and their wires take
       the edge from 26 ps at the leaf buffer to 94 ps at the far registers.
     - serious
     - A smaller cluster diameter for the slice's tree, or a wider rule on
       its leaf nets.
     - The slice's whole sign-off run on the build of fd33bae (check
       clocks); trials B and E of the run record "Rebuild, slice trials and
       the top's power grid"
     - open: clusters of 20 um and 16 sinks crowded bank channel 0's mouth
       and stopped the route at 2,071 violations, and a bound on the clock
       slew in the tree builder changed nothing, because the builder's own
       estimate of the leaf nets already met it; the routed leaf nets are
       slower than the tree builder estimates
   * - R35
     - The top's static drop reaches 3.83% on VDD and 2.00% on VSS against
       0.8%, inside u_slice2 and u_slice1, once the slices' power (119.7 mW
       each) comes from their own sign-off. The top's grid was judged while
       the slices had no power figure, on the top's own 6.7 mW (0.39%).
     - serious
     - More straps over the slices on the top's upper layers, or more supply
       points, sized for about 485 mW. The solver that judges the drop takes
       a partition's power at the middle of each of its supply pin shapes,
       and the slice's are its full-height M5 straps, so each slice's current
       enters on one line across its middle; the top's grid is judged there.
     - The top's run of power, drop and levels on the build of 0b945cf;
       the grids of the run record "Rebuild, slice trials and the top's
       power grid", in the judged model and with each slice's current spread
       along its straps (``make distributed-drop``)
     - open in the judged model: the top lays M6 straps of both rails over
       each slice at 2.7 um (commit 55a5445), which took the judged model
       from 3.83% and 2.00% to 1.18% and 0.97% on the floorplan, and the
       model with the current spread to 0.08% and 0.07%. On the build
       laid out from the RTL of R36 to R39, with the same grid, the judged
       model reads 0.39% on VDD and 0.28% on VSS and the check passes; what
       moved the figure from 1.18% and 0.98% was not analysed
   * - R36
     - An egress stops for good after the first two cells of a stored frame
       of three cells or more. The reader context counts a newest cell whose
       size came with the head entry before that cell's own link entry has
       been read, so the switch core grants its last beat and frees it. The
       walk that would name the next cell waits behind head reads, fetches
       and other contexts' walks at the link RAM's read port, and once the
       context has read past the cell it is never asked for again. The
       source then stops reading its other frames one at a time, and in the
       end every ingress holds TREADY low until a core reset. Random traffic
       of legal frames met it in 4 of 720 runs, in both revisions.
     - serious
     - The reader context counts such a cell less its last beat and adds
       that beat when the walk has read the cell's entry, so the cell is
       never freed before the entry that names the next cell is read. The
       walks of a frame being read are owed and go ahead of waiting head
       reads that are not due and of fetches at the read port (see R37).
     - the reader context's assertion that no grant frees the newest cell
       of a frame, other than its last, before its entry is read;
       testbench runs ``test=stored_walks`` and ``test=random_frames``
       (seeds 39, 60 and 116), which stopped before the mend
     - mended
   * - R37
     - The first beat of a frame's third cell leaves up to four cycles late
       (beat 8 at edge *t* + 11 against *t* + 9) while the other egress that
       reads the source takes frames shorter than 64 bytes, whose starts
       each take a head read. The walks that find the third and later cells
       wait behind head reads, fetches, other contexts' walks and the
       context's own next-frame walk, and the timing argument of the
       specification, section Source reader, covers only beat 4. A first
       mend, a held slot of one entry for the next frame's head read, left
       beat 8 of a frame of 129 to 144 bytes, whose third cell holds only
       that beat, two cycles late when the other egress took frames of 1 to
       48 bytes between longer ones. The final beat waited for the held
       read, which ranked below every owed walk and below starts that found
       the slot taken.
     - serious
     - The read port takes, in order, head reads of starts that cannot
       wait, due head reads, owed walks (a register per context), other
       waiting head reads, urgent fetches, other walks and other fetches.
       A start waits in its own context only while a walk is owed and the
       context's frame has a third cell, and the context keeps that frame's
       final beat out of its report until the head read is sent. The read
       is due while that beat waits or the frame's newest cell may be its
       last, and an owed walk refused in the cycle before goes first. The
       specification, section Source reader, derives beat 8 by *G* + 9
       against its deadline of *G* + 9, with no cycle to spare in the worst
       case.
     - the reader context's assertion that no frame ends while the next
       frame's head read waits, and the source reader's assertion that no
       second start comes for an egress whose head read waits; testbench
       runs ``test=third_cells`` (failed before the first mend on 15 of
       seeds 1 to 24) and ``test=mixed_third_cells`` (failed before this
       mend on every seed tried), which pass on seeds 1 to 24 with a least
       margin of 0 cycles at beat 8
     - mended
   * - R38
     - A TICK_INTERVAL write launched just before STATUS[0] rises ends with
       PSLVERR, but its request reaches the core bridge after the core has
       left reset and takes effect (6 of 32 such writes), so software that
       sees PSLVERR and takes the register to be 16 is wrong. The APB slave
       decides the outcome from the synchronized core state although its
       request is already on its way.
     - serious
     - Only an access that has not sent its request ends at once with
       PSLVERR while the synchronized core state shows reset. Once sent, an
       access waits for the bridge's acknowledge and takes PSLVERR and its
       read data from the bridge, which answers every request with an error
       and without effect while it is in reset, also one that arrives during
       the reset or was captured before it. The bridge's acknowledge follows
       the synchronized request through a core reset, so the two toggles
       stay in step. The interface specification, section Access timing
       and errors, gives the outcome from the core.
     - Bench run core_reset_write: 312 writes of TICK_INTERVAL and
       SNAPSHOT across core resets of 3 to 14 cycles
     - mended
   * - R39
     - An APB reset can repeat the last core-domain write. The APB slave's
       synchronous resets take the synchronizer's output, which asserts
       asynchronously, so the request toggle and its fields can take the
       reset on different apb_clk edges, and for one cycle the core bridge
       sees a new request with the old fields (an extra snapshot, or
       TICK_INTERVAL rewritten).
     - serious
     - The synchronized APB reset is registered once more in apb_clk, held
       released by test_mode, and every synchronous reset of the APB slave
       takes that copy, so the toggle and its fields take the reset on the
       same edge. Only apb_pready takes the synchronizer's output. The APB
       domain leaves reset one apb_clk cycle later, within four cycles
       (the interface specification, section Leaving APB reset). Note
       that an APB reset after a finished access makes the core carry out
       a read of TICK_INTERVAL, which nothing sees, and the slave's next
       launch waits for its acknowledge. That acknowledge returns within
       about 6 ns of the reset's edge, a few ns before the slave first
       compares it at 100 MHz. Timing does not check this margin.
     - The control unit's testbench (``make bench``), whose APB resets
       after a SNAPSHOT or TICK_INTERVAL write hold the request fields
       through one edge whenever the slave's reset changes between edges
     - mended

The sequencer's restructuring for timing is proved by the lockstep run
(``make lockstep``). It drives the current RTL and the first accepted RTL
with the sustained workload and fails at the first cycle in which any egress
port differs. The first accepted RTL gets the fix of R25, the read grants'
rules of R27 and the registered APB reset of R39 as patches before the run,
because they move what the run compares on purpose (specification, section
Verification). The mends of R36 and R37 move no egress beat of the sustained
workload and need no patch.

These parts of the plan were also checked and found sound: the
line-rate arithmetic, the 40-bit descriptor, the 12,113 um2 of macros per
slice, the uncontended latency, the sequencer credits and descriptor RAM
slots for depths from 24 to 48, frame order within a source and class under
stable inserts, the link RAM port load, the pin counts at the die edges and
at the switch core, the 560 ps port budgets, the SRAM clock-to-output paths
with the 10% derate, the IR-drop split, the SLVT share and the supply-pin
layers.

Work that later changes the architecture is checked in the same way, and
its findings are added to this table.

The changes made to the layout and the budgets for the first floorplan were
checked in the same way, and R15 to R17 are the findings. That floorplan put
the slices in the die's corners and the switch core in a band between the
two slice rows. These parts of it were found sound: the small RAMs in
upright stacks at the slice's ends with the link RAM at the bottom, the port
flop strips under their pins, the slice's 1,302 facing pins in its inner
60 um, the band's width of 130 um from the pin pitch and track demand, and
the channels of 9.936 and 9.984 um. The floorplan in columns has replaced
all of them, and they were not checked again. The same check found the two
reset synchronizers that gate the ports of each side, the 250 ps synthesis
margin of the insert loop and a SEQUENCER_DEPTH of 24 sound.

The two changes that restore the egress line rate were checked in the same
way, and R18 and R19 are the findings. They are the second cell's size in
the head cell's link entry and the start rule of the read grants. These
parts were found sound: the size write's place behind the writer on the
write port, with the writer's hold-back, so that no link entry is lost, a
size write in the same cycle as a head read of its word (the RAM returns the
old word, and the context walks), a size write to a freed head cell that is
on the free list, reused later in the same frame or taken as the next
frame's head (its entry is written whole before any read), a core reset
between the two writes, the proof that the bank rule refuses a frame under
way only at its second beat, the read port at 49% and the write port at 82%
at line rate, and the spill queue of four under a model of a source whose
backlog drains while it takes 65-byte frames at one beat per cycle (at most
two entries used). A bound of 0.875 beats per cycle for two frames under way
that clash was not shown, and the spill queue was not checked against the
RTL.

A second check of the plan worked five cases through it, and R20 to R22
are the findings. Two of its cases do not occur in this design. A held beat
is not overwritten when two successive beats go to one bank, because each
bank has two hold registers and the bank rules of the read grants let the
writer retire them (the specification, section Sizes and margins). The
held-beats phase of ``test=short_frames`` wrote 65-byte, 129- to 144-byte
and long frames back to back into sources 0 and 4 while three egresses read
each source, and no payload byte was lost. It found the low TREADY of R18
instead. Three frames of one source are never read at once on its two
lanes, because a third egress waits for its next frame until one of the two
frames under way has been read (the specification, section Read grants).
The three-readers phase of ``test=shared_source`` releases three egresses
with a stored 4,000-byte frame each from one source in the same cycle, and
every beat of the three frames met the line-rate guarantee.

Runs of ``test=short_frames`` with seeds other than the default found R23
to R25, and the first full pass found R26. The floorplan in columns was
checked against the budgets in the same way, and R27 to R30 are the
findings. R29 is the channel's side of R27, whose fix is in the read
grants. Global routes of the slice at lower utilizations found R31, which
changed the floorplan again. A count of the cells and nets at the mouths of
the routed slice's bank channels found R32, and the slice's first sign-off
run on extracted wires found R33 and R34, and the top's drop with the
slices' power found R35. Random traffic of legal frames found R36, a
directed case of two egresses at one source found R37, and accesses around
short core resets and an analysis of the APB reset found R38 and R39.
