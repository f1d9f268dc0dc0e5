Partition interfaces
====================

The four port slices and the switch core talk only through the signal groups
below. Every partition output is driven by a flop, and every input reaches a
flop within the cycle in which it arrives, so each crossing costs exactly one
core_clk cycle. Some inputs pass through logic before that flop (the
concentrators, the bank address and the crossbar), and the budgets at the end
of this document give them room for it.

The slice does not know its own index. Inside a slice the two ports are local
ports 0 and 1, and slice *n* connects them to global ports 2\ *n* and
2\ *n*\ +1 of the switch core. Egress numbers inside the read path (grants,
starts and reports) are always global. A vector of the switch core holds the
same fields as the slice's vector, four times, with global port 2\ *n* in the
place of local port 0 of slice *n*.

Signal groups
-------------

Widths are given for one slice. The switch core has four times as many bits
in each vector. Direction is seen from the slice.

==============================  ===  =====  ========================================================
Signal                          Dir  Width  Contents
==============================  ===  =====  ========================================================
offer_valid                     out  2      port's oldest queued descriptor is offered
offer_tag                       out  2      toggles with every new descriptor of the port
offer_egress                    out  6      egress port of the offer, 3 bits per port
offer_descriptor                out  80     40-bit descriptor per port, source field 0
insert_taken                    in   2      one-cycle pulse, the port's offer was passed
insert_a_valid                  in   2      insert A for the local egress
insert_a_descriptor             in   80     40-bit descriptor, source filled in
insert_b_valid                  in   2      insert B for the local egress
insert_b_descriptor             in   80     40-bit descriptor, source filled in
release_credit                  out  2      one-cycle pulse per descriptor released by a sequencer
read_request_valid              out  2      one-cycle pulse, the egress took a new frame
read_request_source             out  6      source port of that frame
read_request_head               out  16     head cell
read_request_length             out  28     descriptor length (0 when unknown)
read_grant_done                 in   2      one-cycle pulse, the last beat of a frame was granted
read_grant_valid                in   4      read on lane *l* of local source *j* (bit 2\ *j*\ +\ *l*)
read_grant_egress               in   12     egress the beat is read for, 3 bits per lane
read_grant_bank                 in   8      bank of the beat, 2 bits per lane
read_grant_cell_end             in   4      the beat is the last one of its cell
read_grant_frame_end            in   4      the beat is the last one of its frame
read_grant_start_valid          in   2      a frame start for local source *j*
read_grant_start_egress         in   6      egress of the frame
read_grant_start_head           in   16     head cell of the frame
read_grant_start_tag            in   4      2-bit frame tag
reader_ready_count              out  80     readable beats, 5 bits per context (bit 40\ *j*\ +\ 5\ *g*)
reader_ready_end                out  16     the count covers the whole frame
reader_ready_tag                out  32     tag of the frame the report is for, 2 bits per context
lane_data                       out  512    beat read on each lane
lane_bytes                      out  16     bytes in the beat less one, 4 bits per lane
lane_last                       out  4      last beat of its frame
deliver_valid                   in   2      a beat for the local egress
deliver_data                    in   256    the beat
deliver_bytes                   in   8      bytes less one
deliver_last                    in   2      last beat of the frame
deliver_credit_return           out  2      one-cycle pulse per beat taken at the egress port
status_built                    out  2      free list of the port is built
status_length_mismatch          out  2      one-cycle pulse per egress frame whose length differs
==============================  ===  =====  ========================================================

A reader context is the state that a source port keeps for one egress, so
each port has eight and the reports are indexed by source (local port *j*)
and global egress *g*. The status outputs go to the top's own logic.
core_rst_n, arrival_tick and clock_enable_force come from the top, and the
scan ports are stitched during layout and driven at 0 in RTL.

Descriptor path
---------------

Each ingress port keeps up to four descriptors in an in-order queue. A
descriptor enters the queue when the frame's first beat is accepted, and it
is offered once the frame's head cell is in the payload banks with its link
entry written, which is four beats, or fewer for a frame of less than 64
bytes. The slice offers only the oldest descriptor and holds offer_valid,
offer_tag and offer_egress unchanged until insert_taken arrives. While the
descriptor waits, its length field changes from 0 to the frame's length if
the frame ends, and its tick is clamped to an age of 1,024 ticks. Either may
change in any cycle.

The switch core passes an offer only when its tag differs from the tag it
last passed from that port. After a reset both sides start with tag 0 and
the core takes the last passed tag as 1. Because insert_taken takes two
cycles to change the offer, the tag keeps a held offer from being passed
twice. The core passes the descriptor as it stands in the cycle of the pass,
so the length a frame carries is the one offered in that cycle.

Each egress has one concentrator, which passes up to two offers per cycle as
insert A and insert B. A goes ahead of B when their keys are equal. The
concentrator holds one credit per free sequencer entry. It starts with
SEQUENCER_DEPTH credits, spends one per passed offer and gets one back per
release_credit pulse. The slice registers both inserts at its input and the
sequencer takes them in the next cycle. Priority among the offers is a round
robin that moves to the port after the last one passed.

release_credit pulses in the cycle after the slice releases the sequencer
head, and read_request_valid one cycle after that, with the source, head and
length of the released descriptor.

Read path
---------

Frames and starts
~~~~~~~~~~~~~~~~~

An egress holds at most two frames that have been requested and not yet fully
granted. The slice counts them from its own releases and the
read_grant_done pulses, and releases the next sequencer head only while the
count is below two. The switch core keeps the two frames of each egress as
the current frame and the next frame.

Before a frame's first grant, the switch core sends its start to the
source: the egress, the head cell and a 2-bit tag. Each source gets at most
one start per cycle. A frame's start goes out no earlier than the cycle
after its request is registered, and the next frame's start goes out only
after the current frame's start. The first grant of a frame comes at least
one cycle after its start. Tags count the frames of each pair of source and
egress, modulo 4, so two frames that a context can confuse always differ.

Reports
~~~~~~~

Each context reports for the frame it is reading. reader_ready_count is the
number of beats of that frame that may be read, modulo 32.
reader_ready_end is 1 when that count is the whole frame, and
reader_ready_tag names the frame. A beat is readable when its cell and every
cell before it are in the banks and the context holds the cell's link entry.
The count only grows while the tag stays the same, and it is never more than
16 beats ahead of the beats granted, so a count that is a few cycles old is
always safe.

The switch core keeps its own count of beats granted for each egress. It may
grant the next beat when the report carries the current frame's tag and the
count, less the beats granted, is from 1 to 16. It may also grant the first
four beats of a frame without a report (fewer when the length shows a frame
under 64 bytes), because a frame's head cell is written before its
descriptor is offered. A nonzero length also gives the frame's last beat. A
frame of unknown length has at least five beats, and it ends with the beat
that a report with reader_ready_end shows as the last one.

Grants
~~~~~~

A grant names the source, the lane, the egress, the bank of the beat and
whether the beat ends its cell or its frame. The bank is the beat's index in
the frame modulo 4. The switch core keeps these rules, and the slice relies
on them:

* A source gets at most two grants per cycle, on banks of different parity
  and on different lanes, because each of the port's bank pairs (banks 0
  and 2, banks 1 and 3) sends one beat to the lane registers. An egress gets
  at most one.
* At most two frames of one source are being read at once. A third egress
  waits for its frame start until one of them ends, and a source starts at
  most one frame per cycle.
* Both grants of one source may end a cell in the same cycle, and the port
  then frees both cells.
* No bank of a source is granted in three successive cycles. The cell writer
  holds up to two beats per bank, because a frame that ends in bank 0 is
  followed by one that starts there, and every held beat finds a free cycle
  within two. The writer waits for a bank only when frames shorter than 64
  bytes arrive faster than line rate.
* Frames under way are served ahead of frame starts. Of two frames under
  way on banks of one parity, the one granted in the last cycle goes first,
  and otherwise a round robin that moves past the last winner decides.
* While a frame of the source is under way, no frame starts in the two
  cycles after a read of bank 0.
* Every grant takes an egress credit. The egress starts with nine, one for
  each entry of its output FIFO and one for the output register, and returns
  one with every deliver_credit_return pulse.

read_grant_done pulses for the egress in the cycle in which the last beat of
a frame is granted.

Lanes and delivery
~~~~~~~~~~~~~~~~~~

A grant registered by the switch core at edge *t* is read from its bank at
*t*\ +1. The lane register holds the beat from *t*\ +2, with its byte count
and last flag taken from the cell's link entry. The crossbar register of the
switch core takes the lane at *t*\ +3 and drives deliver_valid and the beat to
the egress slice, which puts it into its output register or FIFO at
*t*\ +4. Lanes carry no valid bit, because the switch core knows when each
lane holds a beat for which egress. The egress takes TUSER, and the length to
compare, from its own copy of the released descriptors.

First beat
~~~~~~~~~~

The table follows the first beat of a frame through the core without
contention. Edge 0 accepts the first beat at the ingress.

======  ===========  ===================================================
Edge    Level        Step
======  ===========  ===================================================
0       slice        beat 0 accepted into the ingress register
1 to 3  slice        beats 0 to 2 written to banks 0 to 2
4       slice        beat 3 and the head cell's link entry written, offer
5       switch core  concentrator passes the offer into insert A
6       slice        insert registered at the slice input
7       slice        sorted insert
8       slice        head released (sequencer read)
9       slice        read request registered
10      switch core  request registered as the egress's current frame
11      switch core  start registered
12      switch core  first grant registered
13      slice        bank read
14      slice        lane register
15      switch core  crossbar register
16      slice        egress output register, beat 0 presented with TVALID
======  ===========  ===================================================

The latency, counted in edges from the accepting edge to the edge at which
the egress presents the beat, is therefore 16.

Cells and the link RAM
----------------------

A cell's link entry is 16 bits, four to a word of the link RAM, entry
*c* mod 4 of word *c* / 4.

=======  =====  ===============================================
Bits     Field  Meaning
=======  =====  ===============================================
[15:8]   next   next cell of the frame, or of the free list
[7]      last   the cell is the frame's last
[6:1]    bytes  bytes in the cell less one, when last is set
[0]             0
=======  =====  ===============================================

In the head cell of a frame that goes on past it, bits [6:0] carry the size
of the second cell instead: 0 while the second cell is not finished, 2 when
it is full and the frame goes on, and {bytes less one, 1} when it is the
frame's last cell. The writer writes these bits alone through the bit mask,
one cycle after the second cell's own entry.

The writer writes the entry when it places the cell's fourth beat, taking
the next cell at that moment, or when it places the frame's last beat. A
frame that continues past a cell therefore always has its next cell
allocated before its link entry is written. The last beat's byte count is
the number of the highest TKEEP bit that is set, plus one.

After a reset the link list chains all 256 cells into the free list in 64
word writes, and status_built rises when that is done. A port frees up to
two cells per cycle. Freed cells go back to the writer directly while it has
room for them, and to the tail of the free list otherwise. The read port
serves the head entries of frame starts, fetches from the free list and the
contexts' walks, in the order given in the specification, section "Source
reader". The write port serves, in this order, the build, the writer, the size of a
second cell and the tail of the free list.

Reset
-----

Both partitions register core_rst_n once and use it as a synchronous reset,
so both leave reset on the same edge. Every valid, pulse, count and tag
returns to its reset value, and data registers keep whatever they hold. A
reset in mid-traffic drops every frame and descriptor in flight. The
concentrators then hold SEQUENCER_DEPTH credits again and every egress nine
output credits. The slice keeps TREADY low until status_built rises.

Budgets
-------

Each crossing has one core_clk period of 1,120 ps. Between a slice and the
switch core the top-level route only crosses a channel of at most 10 um, so
the sending partition gets 300 ps from its clock pin to the output pin, the
route 50 ps, and the receiving partition the remaining 770 ps for its logic
and the setup of its first flop. The partition constraints therefore take an
input delay of 350 ps and an output delay of 820 ps for every signal in the
table above, with 0 ps for hold. In the first floorplan, with the switch
core in a band between the slice rows, the placed top measured 170 to 190 ps
from the switch core's clock pin to the slices' grant inputs, within the
350 ps. In the floorplan in columns these wires run straight across a
channel of about 6 um on M2 and M4, and the top's global route had no
overflow (run record "Floorplan in columns, first build").
Signals between a partition and the top's own logic (reset, arrival tick,
clock-gate force, status and scan) cross up to half the die and keep 250 ps,
150 ps and 720 ps, that is 400 ps in and 870 ps out.

=====================================  ===========================================
Inputs with logic before their flop    Logic in the receiving partition
=====================================  ===========================================
offer_* at the switch core             concentrator: match, round robin, two
                                       winners and the descriptor select
reader_ready_* at the switch core      grant outlook: report select by source,
                                       subtraction and compare
read_request_* at the switch core      the egress's current or next frame, and
                                       the frame's beat count from its length
read_grant_* at the slice              context select and bank address, and the
                                       cell writer's choice of bank write
read_grant_start_* at the slice        head cell onto the link RAM read address
lane_* at the switch core              16 to 1 crossbar select
deliver_* at the slice                 output register or FIFO entry select
insert_taken at the slice              queue pop and the next offer
=====================================  ===========================================

All other inputs are registered as they arrive.
