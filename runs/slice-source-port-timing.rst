Slice source port timing
========================

The committed RTL, placed with the committed slice flow and constraints,
missed setup by far more than the earlier slice runs. The worst path started
at the cell writer's bank pointer, whose flop drove 30 fF at a slew of
489 ps, and ran through about twenty levels into the link RAM:

::

   1   30.2  488.9  244.0  244.0 ^ g_port[1].u_source.u_writer.position[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   ...
   1   10.2   28.0   27.4 1257.4 ^ rebuffer17233/Y (BUFx6f_ASAP7_75t_L)
                             -229.6   slack (VIOLATED)   u_link.u_ram.u_regfile/raddr_in[0]

Every failing group went through ``place``, the cell writer's decision to
place a beat. It needs the bank reads of the current grants, which arrive
400 ps into the cycle, and synthesis had built it from a binary position
through two indexed selects. From ``place`` the path went on into the
allocation, the free-list fetch, the link RAM's address, mask and data,
and the load enables of the 1,024 hold bits of a port. The reader contexts
had a second chain: the newest ring cell was selected by ``ring_write - 1``
before its compare with the open and held cells, and the result went
through the walk arbiter into the link RAM's read choice.

Fixes
-----

Each RTL step was checked by the lockstep run against the first accepted
RTL and by the seven tests of the unit testbench before it was placed. Each
keeps the behaviour at every slice port in every cycle. The common remedy is
to work a result out for each value of a late signal from registered
values, and let the late signal select last.

1. The cell writer keeps a one-hot copy of its bank position beside the
   binary one, and forms ``place`` from a ready term of registers and a
   blocked term in which the bank reads enter at the last gate. The link
   list works out the prefetch room for both values of ``allocate``.
2. The link list chooses its read (head, fetch or walk) for both values of
   ``allocate``. Each reader context keeps a registered copy of its newest
   ring cell, so that the walk check starts from a flop. Each lane selects
   its beat within a bank pair first, with a select flop for each pair.
3. The descriptor queue compares the offered head cell with the writer's
   registered open and held cells for the oldest entry and the one behind
   it, placed or not, and ``insert_taken`` and ``place`` pick the result.
   The link list drives ``status_built`` from a copy of ``built`` that
   drives nothing else.
4. The cell writer works out the next TREADY and free cell count for no
   beat, a beat and a last beat, so that TVALID and TLAST (640 ps into the
   cycle) only pick the result. The counts step from registered values
   plus and minus one, so that the freed cell, the queue pop and ``place``
   only select. The egress output counts its frames and FIFO entries the
   same way, since TREADY of the egress port arrives at 640 ps.

Two floorplan changes came with them. The flops that drive the partition
outputs were placed 70 to 150 um from their pins, beside the logic that
loads them (``read_request_length[3]`` at x 12 um for a pin at x 135 um,
``status_built[1]`` at x 210 um for a pin at x 73 um), and the 250 ps that
the output budget leaves after the clock edge does not cover that wire. The
slice floorplan now keeps them in a strip along the south edge, under the
stretch of their own pins (403 flops for each port, 4.3 um tall, and 4
status flops). The paths from the far memories into these flops have 800 ps
to spare. Then, in the runs that went wrong, the link list's registers sat
up to 64 um above the street, where the link RAM stood at the top of its
stack, and a path from the grants to ``chain_tail`` spent 350 ps in fourteen
repeaters. The link RAM now stands at the bottom of each stack, next to the
street, with the two descriptor RAMs above it.

Results
-------

==============================  ===============  ========  ========  ============  ==========
Run                             Synthesis cells  WNS (ps)  TNS (ns)  Failing ends  Cell area
==============================  ===============  ========  ========  ============  ==========
Committed RTL                   52,283           -307.7    -113.4    over 500      8,855 um2
Step 1                          52,349           -109.4    -4.02     97            8,914 um2
Steps 1 and 2                   52,474           -117.3    -0.38     26            8,960 um2
Steps 1 to 3, port strips       52,568           -12.0     -0.017    3             8,931 um2
Steps 1 to 3, TREADY picked     52,820           -15.3     -0.060    10            8,961 um2
Queue picked by place           52,512           -81.0     -3.44     103           8,992 um2
Free cells picked               52,752           -16.7     -0.127    17            9,008 um2
Counts stepped                  52,838           -124.2    -2.50     92            8,976 um2
All steps, link RAM at bottom   53,067           +2.4      0         0             8,906 um2
The same, placement seed 7      53,067           -8.2      -0.012    3             8,951 um2
The same, placement seed 13     53,067           +5.9      0         0             8,925 um2
==============================  ===============  ========  ========  ============  ==========

Slacks are at SS with ideal clocks, 5% derates and 35 ps of uncertainty,
after placement and setup repair, at 56.1% to 56.7% utilization. With the
link RAM at the top of its stack the result swung between -12 and -124 ps
for netlists that differed by a few hundred cells, and the worst paths of
the bad runs were repeater chains into the link list. With the link RAM at
the bottom, three placements of the final netlist came out at +2.4, -8.2
and +5.9 ps. In the second the misses are two ``reader_ready_count`` outputs
(-8 ps) and one ``chain_used`` bit (-3 ps). The output flops drive their
scan successor as well as the pin, and the chain order is taken from the
rough first placement, so an output flop can carry 8 fF of scan wire:

::

   g_port[0].u_egress.read_request_head[6]$_DFFE_PP_/QN   8.07 fF  128.1 ps
   read_request_head[6] (out)                                      228.5 ps
                                                           -13.5   slack (VIOLATED)

The lockstep run compared 21,837 cycles and 114,304 egress beats with no
difference after each step. It was shown to fail on a deliberate fault (the
two banks of one pair swapped in the lane select), with 13,635 differences.
The unit testbench gave a latency of 16 cycles and no schedule miss in the
rate and shared-source tests, and the top-level testbench passed its eleven
runs. The runs used the die arrangement of the committed flow. Hold, the
clock tree and routing were not run.
