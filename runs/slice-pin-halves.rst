Slice pins by port, and the insert loop
=======================================

The first placements of the real slice left one port's sequencer spread over
70 x 50 um while the other met timing. The insert loop then missed by
185 ps, most of it in wire: in the worst path an OA331x2 drives 25.8 fF at
177 ps slew, and four inverters carry the result to the entry flop.

::

   1   25.8  177.4   87.0  446.3 ^ _079289_/Y (OA331x2_ASAP7_75t_L)
   1   27.3  187.2  158.4  604.7 ^ remap17568/Y (OA21x2_ASAP7_75t_L)
                      -184.8   slack (VIOLATED)

The cause was the pin order. The ports that face the switch core were free
on the whole facing stretch of the south edge, and port 0's lane pins came
out at its east end, so port 0's readers moved into port 1's half of the
street and pushed port 1's sequencer up into the channels.

Two fixes were tried on the same netlist and constraints, alone and together:
a placement region that keeps each sequencer under its descriptor RAMs, and
pins split by port, port 0 on the west half of the facing stretch and port 1
on the east half. The split follows the buses, whose low half is port 0.

============================  ========  ========  ===========  ===========  ============
Pins, regions                 WNS (ps)  TNS (ns)  Sequencer 0  Sequencer 1  Failing ends
============================  ========  ========  ===========  ===========  ============
whole stretch, none           -337.2    -26.6     +61.9        -337.2       237
whole stretch, regions        -903.7    -68.5     -86.5        -60.5        860
by port, regions              -387.0    -51.2     -49.3        -2.0         782
by port, none                 -255.2    -12.4     +119.2       +109.0       186
============================  ========  ========  ===========  ===========  ============

The regions hold the sequencers together but take the street under the
memory column from the link lists and readers, whose paths then grow by
hundreds of picoseconds. Pins by port without regions are kept: both insert
loops meet with more than 100 ps to spare. Slacks are at SS with ideal
clocks, 5% derates and 35 ps of uncertainty, after placement and setup
repair, from the netlist of the first synthesis and the constraints with
400 ps input and 870 ps output budgets.

The remaining misses are in the source port, not in the placement. The link
RAM's address and mask are computed from read grants through about 25 levels
of logic, and the readers' walk is 30 levels deep; synthesis with ideal wires
already reports -503 ps on the link RAM's mask. These go back to the RTL.

The memory stacks later moved to the slice's ends, as the record "Slice
memories in stacks at the slice's ends" tells, and the pins kept this split.
