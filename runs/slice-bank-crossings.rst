Slice congestion over the banks
===============================

A trial global route of the placed slice (layers M2 to M5, gcells of
0.57 um) overflows on the horizontal layers almost alone:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              438878        250218           57.01%             9 /  0 / 20246
   M3              663939        431647           65.01%             0 /  6 / 389
   M4              503326        346617           68.87%             5 /  0 / 20039
   M5              862720        443509           51.41%             0 /  4 / 334

The congestion report was binned into 10 um squares. Of the 22,291 tracks
of overflow, 20,185 lie on horizontal gcell edges whose capacity is zero,
which are the edges over the payload banks and the small RAMs. These block
M1 to M4, so above the street only the bank channels and the memory columns
carry horizontal wires, and only inside themselves. The street itself has
almost no overflow.

The nets behind it join cells on both sides of a bank at the same height.
The placer counts wire length without the banks' blockage, so it spreads
the logic of a memory stack into the neighbouring bank channel, and the
logic of one bank pair into the next. A typical net runs 20 um across the
end bank, from a repair buffer in the column beside the memory stack
(x 14 um) to one in the first bank channel (x 34 um), where the route
through the street would be about 120 um. Sorted by where their pins lie,
the largest groups of crossing nets after the RTL changes were a bank
channel and the street (270), a bank channel and the memory column beside
it (167 and 126), and the two channels of one port (138, most of them on
bank data pins).

Trials
------

Each trial but the last placed the same netlist (the row "Steps 1 to 3,
TREADY picked" of the record "Slice source port timing", with the port flops
in strips by their pins) and was judged at a trial global route. The last
row is the final netlist with the link RAM at the bottom of each stack.

===================================  ========  =========  ==============  ===============
Floorplan                            WNS (ps)  TNS (ns)   Overflow edges  Over the banks
===================================  ========  =========  ==============  ===============
As committed                         -15.3     -0.060     41,422          21,123 tracks
Utilization 45%, street 54 um        -25.9     -0.39      49,257          28,413 tracks
Bank pair strips, data and control   -81.0     -1.65      32,479          19,079 tracks
Bank pair strips, data pins only     -66.1     -1.00      41,860          19,868 tracks
Column channels closed (soft)        -46.7     -0.32      36,805          20,314 tracks
Link RAM at the stack's bottom       +2.4      0          34,696          20,329 tracks
===================================  ========  =========  ==============  ===============

At 45% the street is clear, but the placer fills the channels at the same
density and the crossings grow, so a larger slice alone does not help. The
bank pair strips were placement regions down the middle of each channel
holding the pair's hold registers, lane pair selects and the cells on its
banks' pins. They took the bank pin nets off the banks, but the placer
keeps every other cell out of a region, and the writer's logic that feeds
them moved away and lost 50 to 65 ps. The two strip runs differ by 9,400
edges for a change of 20 cells, which shows how far the figure moves
between placements. A soft placement blockage over the column channels
beside the memory stacks cleared most of the overflow at the slice's west
end, but it came back over the next banks. None of these is kept. Moving
the link RAM to the bottom of its stack, which was done for timing, took
the overflow to 34,696 edges, but the share over the banks stayed the same.

The overflow is open. The slice needs a placement in which each bank
channel and memory column holds only logic that connects to its own banks
or memories and to the street below, with the rest in the street. The
placer's regions cannot give that while repair buffers and unnamed gates
stay outside every region, so it needs either a partition of the whole
netlist into these zones or routing layers above M5. Detailed routing was
not run.
