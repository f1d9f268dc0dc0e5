Itapua-PSC specification
========================

Itapua-PSC is the switching stage of an eight-port 100GbE cut-through switch.
Frames arrive on eight 128-bit AXI4-Stream ingress ports and are written as
64-byte cells into the payload banks of the port they arrived on. The payload
never moves until it is read for the egress. Only a 40-bit descriptor crosses
from the ingress port to the egress port, where a sequencer sorts the
descriptors by class and arrival tick. The egress then reads each frame out of
the source port's banks through a read crossbar, and it can start while the
frame is still arriving.

The core runs on core_clk at 892.86 MHz (1.120 ns). Configuration and
counters sit on apb_clk at 100 MHz, asynchronous to core_clk. What you see at
the pins and registers is specified in the Itapua-PSC interface
specification, and this document describes how the design delivers it. The
design is built in the ASAP7 PDK.

Levels and instances
--------------------

=============  ========================  =============  ==========================================================
Level          Instances                 Planned cells  Contents
=============  ========================  =============  ==========================================================
psc_slice      u_slice0 to u_slice3      23,000 each    two ports with cell writers, link RAMs, payload banks,
                                                        source readers, sequencers and egress outputs
psc_switch     u_switch                  20,000         eight concentrators with sequencer credits, read grants,
                                                        read crossbar
psc_top        top                       10,000 own     APB3 registers and counters, arrival tick, clock-gate
                                                        control, reset synchronizers, reset gating of the ports
=============  ========================  =============  ==========================================================

Slice *n* serves the global ports 2\ *n* and 2\ *n*\ +1. The slice and the
switch core are hardened partitions, and the top is signed off with their
views. The top's own logic is the instance u_control, and psc_top itself
holds only the wiring and the gates that close the ports in reset. The cell
counts are the customer's estimates. The second read lane and the hold
buffers at the RAM inputs move them, and the first synthesis sets the final
figures.

Every partition output is driven by a flop and every partition input is
registered, so a crossing between partitions costs one cycle. The exceptions
are core_rst_n, the scan and test pins and clock_enable_force, which are
static or reset signals.

Descriptor
----------

=======  ====  =========  ===========================================================
Field    Bits  Position   Meaning
=======  ====  =========  ===========================================================
head     8     [39:32]    first cell of the frame in the source port's banks
source   3     [31:29]    ingress port
length   14    [28:15]    frame length in bytes if the frame ended before the
                          descriptor left the ingress queue, else 0
class    3     [14:12]    from the ingress TUSER, 7 is highest
tick     12    [11:0]     arrival tick at the first beat, clamped (see `Sequencer`_)
=======  ====  =========  ===========================================================

The end of a frame is always taken from the link RAM, which holds a last-cell
flag and the byte count of the last cell. A minimum frame, and every frame
whose descriptor waited in the ingress queue, carries its length. The egress
compares a nonzero length with the bytes it sent and reports a mismatch to
the counters. This checks the link lists while the core runs.

Data flow and latency
---------------------

The table is the path of the first beat of a frame without contention. Cycle
1 is the cycle after the ingress edge that accepts the first beat.

=======  ============  ====================================================
Cycle    Level         Step
=======  ============  ====================================================
1 to 4   source slice  beats 0 to 3 registered, each written to its bank
                       one cycle later
5        source slice  beat 3 written, descriptor offered
6        switch core   concentrator passes the offer
7        egress slice  insert registered at the slice input
8        egress slice  sorted insert
9        egress slice  head released, descriptor RAM read
10       egress slice  read request (source, head) registered
11       switch core   read grant registered
12       source slice  bank read
13       source slice  lane register
14       switch core   crossbar register
15       egress slice  delivered beat registered into the output FIFO
16       egress slice  output register, beat 0 on the egress port
=======  ============  ====================================================

The latency is therefore 16 cycles against the limit of 20, with four cycles
to spare. The RAM reads in cycles 9 and 12 fit one cycle only by the SRAM
timing model, so the figure is an estimate until those paths are timed. The descriptor is offered only once the frame's first cell has been
written, which is four beats, or the last beat of a shorter frame. The switch
core can then grant beats 0 to 3 of every frame without waiting for a report
from the source, and no frame start loses a cycle to that report.

Port slice
----------

Cell writer
~~~~~~~~~~~

The cell writer registers the ingress beat, allocates cells from the free
list and puts beat *k* of a cell into the hold register of bank *k*. Free
cells are fetched ahead, so an allocation never waits for the link RAM's read
latency. Each bank writes its held beat in any cycle in which no read uses
it, so writes can retire out of order. When a cell is finished, the writer
writes its link entry.

Beats pass from the pins through a two-entry ingress buffer. TREADY is a
register, and it is low in every cycle that starts with two beats in the
buffer. A cell is reserved when the beat that needs it is accepted, which is
the first beat of a frame or the fourth beat of a cell that is not the
frame's last. TREADY falls before either kind of beat while no cell is left
unreserved. It is set before that beat's TLAST is seen, so it also falls
before a fourth beat that ends the frame.

Descriptors wait in an ingress queue of four entries, in order. TREADY falls
at a frame's first beat while the queue is full. A descriptor is offered to
the switch core from the head of the queue and is accepted exactly once. While
it waits, its tick is clamped so that its age never exceeds 1,024 ticks. If
the frame ends while its descriptor is still in the queue, the descriptor
takes the frame's length.

Link RAM and free list
~~~~~~~~~~~~~~~~~~~~~~

One 64x64 1R1W RAM per port holds 256 link entries of 16 bits, four to a
word, written through the bit mask. An entry holds the next cell, a last-cell
flag and the byte count of the last cell. Free cells are chained through the
same entries, with head and tail registers. After a core reset the writer
chains all 256 cells into the free list and then raises the port's built
flag, which opens TREADY. Writing 64 words takes about 66 cycles.

The writer and the readers share the RAM's one read and one write port. The
read port serves the head entries of frame starts, fetches from the free
list and the contexts' walks, in the order given under `Source reader`_. The
write port serves the build, then the writer, then the size of a second cell
(below), then the tail of the free list.

A port frees up to two cells per cycle, one on each lane, because both
grants of a source may end a cell. Freed cells go back to the writer while
it has room, the rest wait for the tail of the free list, and the writer
waits when too many of them pile up (see Spill queue under `Sizes and
margins`_, where the load is also derived).

The entry of a frame's head cell also carries the size of the frame's second
cell, so that a frame start learns both cells from one read. Bits 6 to 0 of
a head entry that is not the last one are written as 0 with the entry. One
cycle after the writer writes the second cell's own entry, it writes these
bits alone through the bit mask.

=====================  ==================================================
Head entry bits [6:0]  Meaning
=====================  ==================================================
0                      the second cell is not finished yet
2                      the second cell is full and the frame goes on
{bytes less one, 1}    the second cell is the frame's last
=====================  ==================================================

While the size write is pending, the writer holds back any beat that would
finish a cell, so the size write always lands in the cycle after the second
cell's entry. It lands before the writer starts the next frame. For a frame of
129 to 144 bytes the beat held back is its ninth and last beat. When that beat
and the next frame's first beat arrive on the two edges after beat 7, both sit
in the ingress buffer, and TREADY is low for the one cycle after the first
beat (Itapua-PSC design review, finding R18). The interface specification
lists this case among the reasons for a low TREADY. A slow frame may have had
its head cell read and freed by then. That cell is then either on the free
list, where only the next field is used, or an open cell of the same frame,
whose entry is written whole when the cell is finished, so no reader sees the
stale bits.

Payload banks
~~~~~~~~~~~~~

Each port has four single-port 256x128 RAMs, which hold 16 KB or 256 cells.
Beat *k* of every cell is in bank *k* mod 4. In each cycle a bank is either
read or written, and reads go first.

The banks of a port stand in two pairs, banks 0 and 2 and banks 1 and 3
(see `Slice floorplan`_). Each pair has one select register (pair_select),
loaded with bit 1 of the bank of the pair that is read, and sends one beat
(pair_data) from its channel into the street. Each lane register takes the
beat of the pair with its own bank's parity, in the cycle after the read.

Source reader
~~~~~~~~~~~~~

The source keeps a reader context for each egress, with its current cell,
beat and frame state. Up to two grants per cycle arrive from the switch core,
on banks of different parity. A context reads the beat, follows the link
list at the cell boundary and frees each cell after its last beat. It
reports how many
beats it may read, counting only the contiguous written prefix of the frame,
so a reader never passes the writer. The next frame's source and head are
forwarded to its context ahead of the first grant. Each port drives two
lanes, each with the beat, its byte count and the last flag.

A context holds up to four cells of its frame. The newest one can have its
size known before its entry, when the size came with the head entry. Such a
cell is counted in the report once none of its beats is in the writer's open
cell or hold registers. If it is the frame's last cell, it is counted whole
and its entry is never read, so a frame of two cells needs no walk at all.
Otherwise it is counted less its last beat, and that beat is added when the
walk has read the cell's entry. The grant of a cell's last beat frees the
cell, and once freed, its entry can be rewritten by the free list or the
writer, so a cell must never be freed before the entry that names the next
cell has been read. An assertion in the reader context checks this. A frame
of three cells or more walks from its second cell on, one read per cell.

The read port takes one read per cycle, in this order:

=====  ===============================  ===========================================
Order  Read                             Taken when
=====  ===============================  ===========================================
1      head read of a frame start       the start cannot wait
2      due head read                    a start waits, and its frame's final beat
                                        waits for it or may come soon
3      owed walk                        the context's current frame needs the walk
4      other waiting head read          a start waits in its context
5      urgent fetch                     the writer holds fewer than two free cells
6      other walk                       the next frame's second cell
7      other fetch                      the writer has room for a free cell
=====  ===============================  ===========================================

A walk of the current frame is owed while the frame holds at most two
counted cells past the one being read. The ring holds at most three cells
past that one, and the newest is the one walked, so every walk of the
current frame is owed. Among owed walks, one that was refused in the cycle
before goes first. Then those of a context that holds at most two cells of
its current frame, counting the one being read, go first, and then a round
robin decides. The owed flag is a register, so the order is settled before
the late walk requests arrive.

A start waits in its context while a walk is owed at the source and the
context reads a frame whose final beat is not counted and that has a third
cell, or a second cell known not to be its last. Every other start is read
at once. While the start waits, the context keeps the final beat of its
current frame out of its report, so the switch core cannot grant the next
frame's first beat before the head entry arrives. That final beat is beat 8
or later, so it lies beyond the first four beats, which the switch core
grants without a report, and its deadline leaves room for the wait. The
beat is added in the cycle in which the head read is sent. The entry is on the read port one
cycle later, and a beat that the report adds can be granted three cycles
after it is counted at the earliest, so the next frame's first beat is
granted at least four cycles after the read. A final cell counted in the
cycle of the read is counted whole. Each context holds at most one waiting
start, and among due reads, or among other waiting reads, the lowest egress
goes first.

A waiting head read is due while its context keeps a final beat out of its
report, and also while the context owes no walk and the newest cell of its
frame may be the frame's last, with at most one cell before it past the one
being read. In a frame whose third cell is its last, the read is then sent
in the cycle after the walk of that cell, while the walk's entry comes
back, and the final beat is counted in that cycle as if no start waited. The
owed flags and these conditions are registers, so the order does not wait
for the late walk requests.

An urgent fetch waits behind head reads and owed walks. A frame under
way needs one walk per cell, which is one in four cycles once its ring is
ahead, and at most two frames of a source are under way. A context that is
not being read asks for at most three walks after its start, and then its
ring is full. A fetch turns urgent when the writer holds fewer than two free
cells, and a cell lasts the writer at least four beats. The fetch takes the
first cycle that no head read or owed walk claims. The
sustained workload keeps 100% of line rate with this order.

The switch core grants beats 0 to 3 of a frame without a report and beat 4
only once the report counts the second cell. The table follows a frame start
that reaches an idle context. Cycle *s* is the cycle in which the start is
at the slice's input, and a grant is listed in the cycle in which the slice
sees it.

=========  =========================================================
Cycle      Step
=========  =========================================================
*s*        start at the input, head entry read
*s*\ +1    head entry on the read port, beat 0 granted at the earliest
*s*\ +2    context holds the head cell and the second cell's size, report
           counts 4 beats, readiness of the second cell checked
*s*\ +3    report counts 8 beats
*s*\ +4    beat 4 eligible in the switch core, beat 3 granted at the
           earliest
*s*\ +5    beat 4 granted at the earliest
=========  =========================================================

Beat 4 therefore follows beat 3 without a gap. The interface specification
lets beat 4 leave up to 4 cycles after beat 1, so it has one cycle to spare.
The head read of a start for an idle context is the first claim on the read
port and never waits, and no other read is on this path, so no traffic at
the source can delay beat 4. A start for a context that is still reading a
frame is held as its next frame. Its head entry is read at once or later
from the context, and its second cell is counted in the cycle after the frame moves
up, or after the head entry arrives if that is later, which keeps the timing
of the table.

This holds when the size write is in the RAM by the edge before the head
read. Count edges from the one that accepts beat 0. A frame that arrives at
line rate has beat 7 accepted by edge 8, its second cell's entry written by
edge 10 (one beat can wait in the ingress buffer) and the size by edge 11.
The switch core registers the earliest start at edge 11 (see the first-beat
table of the partition interfaces), so the head read is made at edge 12 at
the earliest. A held beat usually reaches its bank within two cycles, so the
second cell passes the readiness check by cycle *s*\ +2. The bank rules (see
`Sizes and margins`_) only bound that wait at three cycles for bank 0, and a
looser model of banks 1 to 3 gives four, so in the worst case the check passes up to two
cycles later and beat 4 can be one cycle late. No testbench run has produced
that case. For a frame that arrives more slowly the head entry can still
show 0. The context then reads the second cell's entry with its walk, as it
does for every later cell, and the interface specification makes no
line-rate promise for such a frame.

Beats 7 and later depend on walks. Let the egress take beat 1 at edge *t*
and let the slice see its grant in cycle *G*, at *s*\ +2 or later. A beat
leaves the egress at least 4 cycles after its grant, and the output takes
one beat per edge in order, so a grant of beat *k* by *G* + floor(16\ *k* /
14) keeps the egress deadline *t* + floor(16\ *k* / 14). A walk granted in
cycle *w* is taken in *w*\ +1, where it adds the last beat of a cell counted
ahead or counts the whole cell, and those beats can be granted from *w*\ +4.
The next cell enters the ring in *w*\ +2, and its walk can be granted from
then on. Call the walks of cells 1, 2, 3 and so on *w*\ :sub:`1`, *w*\
:sub:`2`, *w*\ :sub:`3`. The deadlines follow cell by cell:

=======  ============  ==========================  =======================
Cell     Beats         Deadline of first beat      Walk needed by
=======  ============  ==========================  =======================
1        4 to 7        beat 7 by *G*\ +8           *w*\ :sub:`1` by *G*\ +4
2        8 to 11       beat 8 by *G*\ +9           *w*\ :sub:`2` by *G*\ +5
3        12 to 15      beat 12 by *G*\ +13         *w*\ :sub:`3` by *G*\ +9
*n*      4\ *n* on     *G* + floor(64\ *n* / 14)   4 cycles before that
=======  ============  ==========================  =======================

The first walk can be granted in *s*\ +2 and each later one two cycles after
the one before, so the walks of cells 1 and 2 have 3 cycles to spare
between them, cell 3 has 5, and every later cell has more, because the
deadlines move by 4.57 cycles a cell and the walks by 2. The ring of four
cells does not limit this, because a cell enters it about eight cycles
before its walk is due. Cell 2 is therefore the one to bound.

Both of its walks are owed, so only head reads of starts that cannot wait,
due head reads and owed walks of other contexts take the read port ahead of
them. Take at most two egresses, A and B, reading the source, with A's frame
starting at an idle context. B holds at most two frames in the read grants.
A frame that B takes after one of them ends reaches the source at least four
cycles after that frame's last grant, and the start rule keeps B from taking
the first beat of a frame in the two cycles after A's first beat, so each of
B's two places starts at most one frame at the source between *s*\ +2 and
*s*\ +7. Each start of B is read once, at once or from B's context, so B
makes at most two head reads in these cycles. Both come only when B starts
from idle, and B then asks for walks only from two cycles after its own
start. While B walks a frame of its own, at most one of its head reads falls
in these cycles, because a third frame of B reaches the source only four
cycles after B's current frame ends.

A walk of B is granted ahead of a walk of A in a cycle in which both ask
only when A asks afresh, because a refused owed walk goes first in the next
cycle. A asks afresh for *w*\ :sub:`1` at *s*\ +2 and for *w*\ :sub:`2`
two cycles after *w*\ :sub:`1`, and a context that was granted a walk does
not ask in the next cycle. Take *G* at *s*\ +2, the earliest. With B
starting from idle, its two head reads at *G* and *G*\ +1 put *w*\ :sub:`1`
at *G*\ +2, where A's refused walk goes ahead of B's first walk, and B's
walk then takes *G*\ +3, when A does not ask, so *w*\ :sub:`2` is at *G*\
+4. With B walking a frame of its own, one walk of B at *G*, its one head
read at *G*\ +1 and its next walk at *G*\ +3 give the same *w*\ :sub:`1`
at *G*\ +2 and *w*\ :sub:`2` at *G*\ +4. In every other order fewer of B's
reads fall ahead of A's walks, so *w*\ :sub:`2` is granted by *G*\ +4, one
cycle ahead of the table.

A's own next start usually reaches the source in these cycles too. If no
walk is owed then, its head entry is read at once in a cycle that no owed
walk claims. Otherwise it waits in A's context. When cell 2 is the frame's
last, the waiting read is due from the cycle after *w*\ :sub:`2`, goes ahead
of every walk and is sent in that cycle unless a head read of B takes it, and
the final beat is counted in the cycle of the read. A head read of B in that
cycle is one that did not delay the walks, so the final beat of the frame,
beat 8 when cell 2 holds only that beat, is counted by *G*\ +5 in every
case, and can be granted from *G*\ +8. A grant of beat 8 can lose one cycle
in the switch core to a beat of B in the same bank pair, so beat 8 is
granted by *G*\ +9 and meets its deadline with no cycle to spare in the
worst case. The later cells have 5 cycles to spare or more, and a waiting
read that is due waits only for head reads of B, so they keep room for both.

The testbench's third_cells run, in which A takes frames of 129 to 260 bytes
while the starts of B's frames of 1 to 48 bytes take head reads at the same
source, and its mixed_third_cells run, in which each of 30 frames goes to A
or B at random and is of 1 to 48 or 129 to 260 bytes, check every beat of
both egresses against the guarantee and report the least margin. Both pass
on seeds 1 to 24 (the bench runs seeds 2 to 4), with a least margin of 0
cycles at beat 8, where two head reads of B delay the walks and a beat of B
in the same bank pair takes the spare cycle.

Sequencer
~~~~~~~~~

Each egress port has a sequencer, a sorted array of SEQUENCER_DEPTH entries
(24, allowed from 24 to 48, see `Measured sizes`_). An entry holds a key {rank, aged, tick,
slot}. Up to two descriptors per cycle arrive as insert A and insert B, and
each is written into its own 32x46 1R1W descriptor RAM at a free slot. The six
RAM bits beyond the descriptor are written as 0 and never read.

Both new keys are inserted in the same cycle as one release from the head, so
each entry selects its next value among itself, its neighbours and the two
new keys. A key inserted in cycle *t* can be released in cycle *t*\ +1. This
is the design's critical loop, and it cannot be pipelined. Each new key is
compared with all 24 entries, which is 96 comparators per slice, and the
result of every comparison must stay monotonic along the array in every case.
A break in that order loses one descriptor and duplicates another.
Work that does not depend on the array, such as the slot, the aged bit and
the rank, can be done in the cycle before, while the insert sits in the
slice input register.

The ordering is the one given in the interface specification, section Order
of frames at an egress port. Higher rank goes first, then aged keys, then the
older tick, and new keys go behind equal keys, with A ahead of B. The tick
compare is modulo 4,096 and is valid within 2,048 ticks. Because strict
priority or a paused egress can hold a descriptor far longer, the ingress
queue clamps each waiting tick to an age of 1,024 ticks. A key whose age
reaches 1,024 ticks is marked aged, at insert or later in the array, and the
mark is kept. Two unaged keys therefore never differ by more than 1,024
ticks, which keeps every compare valid. Aged keys of one rank compare equal.

Frames of one source and class stay in order because the source offers them
in order and inserts are stable.

Class-to-rank table
~~~~~~~~~~~~~~~~~~~

The rank comes from the class through a class-to-rank table at the head of
each insert path, ahead of the key fan-out. The table is a kept structure of
24 tie cells (eight classes of three rank bits) and a multiplexer per rank
bit, selected by the class. In the base revision it is the identity. The
functional ECO changes only its ties, so both revisions have the same cells
and the same delay in the loop. The table must be kept through synthesis and
layout, because an optimized identity would leave the ECO nothing to change.

Egress output
~~~~~~~~~~~~~

An output FIFO takes the delivered beats and drives the egress port through
an output register, with TKEEP from the byte count, TLAST, and TUSER {class,
source}. Every FIFO entry freed is returned to the switch core as a credit.
The FIFO has eight entries, derived under `Sizes and margins`_.

The egress holds the frame it is reading and one next frame, and it takes a
new descriptor from the sequencer as soon as it has no next frame. That is
once the last beat of the frame being read has been granted and the next frame
moves up, or in the cycle after a descriptor is inserted while the egress has
no next frame. The choice is made among the descriptors in the array at that
moment, so a frame of any class that is inserted later waits behind both
frames. Behind two 9,216-byte frames that is about 1,320 cycles.

Switch core
-----------

Concentrators
~~~~~~~~~~~~~

There is one knockout concentrator per egress. In each cycle it sees the
eight held offers, selects those addressed to its egress and passes up to
two, as insert A and insert B, limited by its sequencer credits. Priority is
a round robin that moves to the port after the last offer passed, so at
most seven other offers pass ahead of an offer that waits. Offers that lose are offered
again in the next cycle. The switch core fills in the descriptor's source
field from the offer it passed, so a slice does not need to know its index.

Credits start at SEQUENCER_DEPTH, fall by one for every offer passed and rise
by one for every release. The sequencer can never overflow, because a credit
returns only after its entry has left. Up to a depth of 32 every entry fits
into either descriptor RAM. Above 32 the credits are kept per descriptor RAM
(32 each), and winners are steered to the insert whose RAM has room.

Read grants
~~~~~~~~~~~

Each egress requests beats from the source of its current frame and, once
the last beat of that frame is granted, from the source of its next frame. In
each cycle the grant logic matches egresses to source lanes. A source gets at
most two grants, on banks of different parity, and both may end a cell. An
egress gets at most one grant. Beat *k* of a frame is in bank *k* mod 4, so
every frame starts in bank 0. Grants are limited by the readers' reports and
by the egress FIFO credits.

The parity rule comes from the slice floorplan, where the channel of each
bank pair has room for the wires of one read beat (see `Slice floorplan`_).

A frame is under way from its first grant to its last, and at most two frames
of a source are under way at once. Frames under way are served ahead of frame
starts. Two of them whose banks have the same parity take turns. The one
granted in the last cycle goes first, and where neither was, a round robin
that moves past the last egress granted decides. Of two frame starts of
one source that are ready in one cycle, the same round robin grants one
first, and the start requests to the source follow a round robin of their
own that moves past the last egress started. A frame start is
granted only while fewer than two frames of its source are under way, and
only while every frame under way that requests a beat needs bank 1 or 3. Two
rules on banks let the cell writer retire its held beats (see Bank conflicts
under `Sizes and margins`_):

* No bank of a source is granted in three successive cycles.
* While a frame of the source is under way, a frame start is not granted in
  the two cycles after bank 0 was read.

The second rule keeps frame starts from taking bank 0 away from the cell
writer and from a frame under way. A start stands one bank ahead of or
behind each frame under way, so its reads of bank 0 fall next to theirs.
With a gap of only one cycle after a read of bank 0, two egresses that read
stored frames of five and six beats from one source read bank 0 in two of
every three cycles, and the cell writer, which took 65-byte frames at one
beat per cycle, held TREADY low for 5 and 10 cycles (``test=short_frames``,
Itapua-PSC design review, finding R27).

With the second rule in place, a frame under way X is never refused a grant
for a frame start, because a start takes a lane only beside frames under way
that it does not clash with. The first rule refuses X only at its second
beat. To see this, let X need bank *b* in cycle *t* after reads of *b* in
cycles *t*\ -2 and *t*\ -1. The read in *t*\ -1 was not a start, because a
start after a read of bank 0 needs no frame under way, and X was either under
way in *t*\ -1 or started then itself. It was therefore made by the other
frame under way, Y. A frame reads a bank at most once in four cycles, and a
start needs fewer than two frames under way, so the read in *t*\ -2 can only
have been the last beat of a frame that ended in bank 1, with X starting in
*t*\ -1 and *b* equal to 1. X then takes its second beat one cycle later,
which costs no line time, because a MAC starts to send at the second beat.
An assertion in the read grants checks this, and it held in every bench run.
None of those runs produced the case itself.

X can therefore lose a cycle only to Y, in a clash. The two frames are on
banks of different parity once both have been granted in one cycle, and they
stay so while both are granted. A new clash needs one of them to have waited
for its report or its credits, and that frame then waits one cycle more,
because the other goes first. When Y ends its frame, its next frame is a
start, which waits until it no longer clashes with X. For example, take
egress B reading 65-byte frames back to back beside a long frame of egress A
from the same source. B's frame ends in bank 0 while A reads bank 3. B's
start then waits three cycles (for A's beat in bank 0, after that read, and
for A's beat in bank 2) and starts one bank ahead of A. Its later frames end
in bank 0 while A is in bank 3, so A loses no cycle.

The order in a clash keeps one frame's wait from costing the other frame a
beat. Two frames under way that were both granted in the last cycle have
stepped to the other parity together, so a clash follows only a cycle in
which one of them was not granted. Under the round robin alone, the frame
that waited would also win the clash. In the sustained workload a long frame
that waited for credits every few cycles then made a frame of eight beats
beside it lose two cycles, and a beat of that frame reached the egress one
cycle after the MAC needed it (finding R27).

Two beats that end a cell do not clash, because the link list takes two
freed cells per cycle. An earlier rule let only one grant of a source end a
cell, and an egress that lost that clash twice within a frame of seven beats
took a beat one cycle after the MAC needed it (Itapua-PSC design review,
finding R25).

The bank rules delay a frame start by at most three cycles, and the egress
that starts frames pays for this. While a frame of another egress is under
way at the same source, back-to-back 65-byte frames from that source are read
at five beats in eight cycles, where their line rate is five beats in 6.07.
A source writes one frame at a time, so such frames were stored while the
egress was behind. No run of the sustained workload has lost line time to
this.

Read crossbar
~~~~~~~~~~~~~

Sixteen lanes of 128 bits (two per source) come in with their side bits, and
eight delivered beats go out. Each output is selected by the grant, delayed
to the fixed latency of the lane. These are the 2,048 read-data wires into
the switch core. With one lane per source, two egresses that read one source
would each get 8 bytes a cycle, which is 57% of line rate.

Top
---

An APB3 slave on apb_clk holds ID, STATUS and CLOCK_CONTROL. TICK_INTERVAL,
SNAPSHOT and the 48 counters with their snapshot registers are on core_clk,
and they are reached through a request and acknowledge toggle handshake with
two-stage synchronizers each way. An access that finds the core domain in
reset completes at once with PSLVERR. Once an access has sent its request,
it waits for the acknowledge and takes PSLVERR and its read data from the
core side, which answers every request with an error while it is in reset.
The counters take their
events from the pins after the port gating, registered once.

The arrival tick counter advances once every TICK_INTERVAL core cycles and
goes to every slice, which registers it at its input. CLOCK_CONTROL.FORCE_ON
is synchronized into core_clk and goes to every partition as
clock_enable_force.

Each domain has a reset synchronizer with asynchronous assertion and a
two-stage synchronous release, held released by test_mode. The synchronized core
reset goes to every partition, which registers it once more and uses it as
a synchronous reset. Two more synchronizers of the core reset, one beside
the west pins and one beside the east pins, gate the ingress TREADY and
egress TVALID of their side together with the slice's built flag, and
apb_pready is gated with the synchronized APB reset. The APB slave registers
its synchronized reset once more, like the partitions, so that the request
toggle and its fields take the reset on the same edge. A side's synchronizer
may release a cycle apart from the partitions' reset, which no port can see,
because every port stays closed until its slice reports its free list built
about 66 cycles later. Because the synchronizers assert asynchronously, a
port closes from the edge at which its reset is asserted.

Memories
--------

==============  ============================  ========  =========  =====
Wrapper         Macro                         Per port  Per slice  Total
==============  ============================  ========  =========  =====
ram_payload     fakeram_256x128, single port  4         8          32
ram_link        fakeregfile_64x64, 1R1W       1         2          8
ram_descriptor  fakeregfile_32x46, 1R1W       2         4          16
==============  ============================  ========  =========  =====

There are 56 macros. Their Liberty has a typical corner only, so they carry a
10% derate at every corner. Their timing (218 ps clock to output, 50 ps setup
and hold) is an estimate, and every figure here that depends on it is marked
as one.
Each macro is instantiated by name inside its wrapper, and the testbench has
a behavioral model with the LEF's pins. A single-port read returns the old
contents. A 1R1W read of the address written on the same edge returns the
old data, and the design never relies on a bypass.

Clocks, resets and modes
------------------------

======  ========  ========  =======  =========
Mode    core_clk  apb_clk   scan_en  test_mode
======  ========  ========  =======  =========
func    1.120 ns  10 ns     0        0
shift   10 ns     10 ns     1        1
======  ========  ========  =======  =========

Both resets (core_rst_n and apb_rst_n) are asserted asynchronously at the pins
and released through a synchronizer in their own domain. Every other flop
has a synchronous reset, because the kit's scan flops have no asynchronous
reset. Every flop except the synchronizer stages is a scan flop, and a chain
stays within one clock domain and one partition. There are twelve chains, two
in each slice, two in the switch core, one for the top's core_clk flops and
one for its apb_clk flops.

Clock gates are ICG wrappers on wide registers that load only on an event
(bank hold registers, lane registers, output FIFO entries, snapshot
registers). They open on their local enable or on clock_enable_force, and
test_mode holds them open in shift.

Setup uses an uncertainty of 35 ps and hold 8 ps, with 5% OCV. Setup closes
at SS (0.63 V, 100 C), and hold closes at SS and FF.

Floorplan
---------

A payload bank is 16.72 x 84 um. All of its 267 signal pins lie on one
vertical edge in M4, and it blocks M1 to M4, so every bank wire leaves
through a vertical channel beside the pin edge. The link and descriptor RAMs
block M1 to M4 in the same way.

The die holds three columns. Two slices stand one above the other at the
west edge and two at the east edge, and the switch core stands in the middle
column between them. Data crosses each slice along its street, from the
stream pins at the die edge to the pins that face the switch core.

Slice floorplan
~~~~~~~~~~~~~~~

The slice is 207.792 x 172.8 um (see Slice under `Sizes and margins`_). Its
eight banks stand upright in one row along the north edge, in four mirrored
pairs whose pins face a common channel of 18.508 um. Port 0 has the two
western pairs and port 1 the two eastern pairs. Banks 0 and 2 of a port form
one pair and banks 1 and 3 the other. The read grants never read both banks
of a pair in one cycle, so each channel carries one read beat down to the
street, and its escape needs about 295 nets instead of the 420 that two
beats would need. That fits a channel of 12 um, where two beats would need
about 16 um (Itapua-PSC design review, findings R27 and R29).

The street is the strip of 87.72 um under the bank row. It carries every
east-west wire of the slice, because the banks block M1 to M4 and M5 runs
vertically, so only M2 and M4 run across the slice there. The stream pins
stand on the west edge, which lies on the die boundary, and the pins to the
switch core (the facing pins) on the east edge. The ingress beats run from
the west edge up to the banks, the read beats run from the channels to the
east edge, and the delivered beats cross the whole street from the east edge
to the egress streams.

The link and descriptor RAMs stand upright on the south edge, spread over
the middle 40% of the width. The street's two pin ends then stay clear, and
no cut across the street meets more than one of them. From west to east they
are port 0's link RAM, port 0's two descriptor RAMs, port 1's two descriptor
RAMs and port 1's link RAM. Each faces its pins toward the middle of the
slice, away from the pin ends. Spread over the middle 60% with their pins
toward the ends, port 1's link RAM and its logic stood where the facing
field's wires fan out, and the detailed route stalled there (run record
"Facing field and street at global route"). The small RAMs must not be
turned on their side. Their supply stripes then run parallel to the slice's
M5 straps, and the grid gets no vias to them (run record "Slice memories in
stacks at the slice's ends"). Each macro is moved to the nearest origin that
puts its pins on tracks (flow/tracks.tcl).

Each link RAM stands on the die edge and blocks M2 and M4, so the routes
between its pins and the logic beyond its far side turn round its top
corners. Soft placement blockages keep cells out of a band 3.24 um tall over
each link RAM, 4 um wider than the RAM on both sides, and out of a strip
2 um wide beside its pin edge. Without them the global route asked for up
to 142% of the tracks at the top corner of port 1's link RAM, and the
detailed route left its violations there (run record "Memory clock balance
and link RAM bands").

Every signal pin stands on the west or east edge, on M2 or M4. The pin slots
of an edge are the M2 tracks between the rails and every M4 track, and the
pins of a field are spread evenly over its slots. The slice's height is a
multiple of 2.16 um, so a copy mirrored north to south keeps these pins on
the top's tracks. A copy mirrored east to west keeps them as well, because
they lie on horizontal layers.

The 612 stream pins fill the west edge across the street. From the top down
they are ingress 0, egress 0, ingress 1 and egress 1, so port 0 stands
nearest its own banks at the west end. The 1,302 facing pins stand on the
east edge from 0.5 um up over 80 um, in an order that the switch core
follows as well (flow/facing_pins.tcl). From the bottom up, each bit of the
four read lanes and of the two delivered beats comes first, bit by bit, then
the side bits of the lanes and the delivered beats (byte counts, last flags
and valid), and then the offer, insert, release, read request, read grant,
report and credit groups in the order of their names. The 25 other pins
(clock, reset, scan, test mode, clock-gate force, arrival tick and status)
stand just above the facing field, toward the top's own logic. A placement blockage of 0.648 um runs along each pin field,
because the pins' M2 and M4 shapes would shut in the pins of a cell under
them.

The positions below are in the slice's own coordinates, with the die
boundary on the west edge and the bank row on the north edge, as the flow's
floorplan stage places them for the present netlist.

=======================  =============================================================
Item                     Position
=======================  =============================================================
Bank row                 y 88.8 to 172.8 um. Port 0: banks 0 (MY) and 2 at x 0 and
                         35.228 um, banks 1 (MY) and 3 at x 51.948 and 87.176 um.
                         Port 1: the same at x 103.896, 139.124, 155.844 and
                         191.072 um
Bank channels            x 16.72, 68.668, 120.616 and 172.564 um, each 18.508 um wide
Street                   y 0 to 87.72 um
Link RAMs                on the south edge, port 0 at x 58.158 um (MY), port 1 at
                         x 141.274 um (R0)
Descriptor RAMs          on the south edge, port 0 at x 75.921 and 92.544 um (MY),
                         port 1 at x 109.168 and 125.791 um (R0)
Stream pins              west edge, y 0.5 to 87.22 um, M2 and M4
Facing pins              east edge, y 0.5 to 80.5 um, M2 and M4
Control and status pins  east edge, y 81.0 to 83.0 um, M2 and M4
Pin keep-outs            0.648 um along the west and east edges, y 0 to 87.72 um
=======================  =============================================================

Each bank channel is a placement region that holds the logic that feeds its
two banks alone, found by connectivity from the banks: the hold registers,
their clock gates and the write multiplexers. Their nets stay in the channel
or leave downward into the street. A net to another channel or to a small
RAM would need a horizontal wire across a bank. The registers at the pins
are placed by timing alone. Strips that held them at the two ends of the
street crowded every wire of their registers through the strips' inner
sides, because the west strip took the egress FIFOs, which TREADY reaches
within three levels of logic (run record "Facing field and street at global
route").

The floorplan stage reports the area of each region. The street's free area
leaves out the small RAMs and a margin around them.

===================  ================  =========  =======
Region               Free area         Cell area  Density
===================  ================  =========  =======
Street               16,658 um2        7,199 um2  43%
Each bank channel    1,387 um2         318 um2    23%
Whole slice          23,793 um2        8,470 um2  35.6%
===================  ================  =========  =======

The street is as tall as the field of facing pins needs. The slice can
leave its east edge only on M2 and M4, which give about 33 tracks a micron
after the router's adjustments. A field of 45 um (29 pins a micron) took
almost all of them and overflowed at every utilization down to 40%, while a
field of 80 um (16 pins a micron) leaves half. The global route of this
floorplan overflows by 4,272 tracks without a clock tree, against 149,423
for the slice of 56% with a field of 45 um (run record "Facing field and
street at global route"). The slice misses the starting utilization of 56%
(Itapua-PSC design review, finding R28).

Switch core floorplan
~~~~~~~~~~~~~~~~~~~~~

The switch core is 106.164 x 179.28 um at 22% (see Switch core under `Sizes
and margins`_). Its facing pins stand on its west and east edges, each at
the height where the matching slice pin lands across the channel. u_slice0
and u_slice1 face the west edge, u_slice2 and u_slice3 the east edge, and
slice *n* takes the *n*-th quarter of each bus. A north slice's origin
stands 95.04 um above the switch core's, and the slice is not mirrored in
height, so its pins land in their own order from 95.54 to 175.54 um. A south
slice is mirrored, and its top edge stands at 85.32 um, so its pins land in
reverse order from 84.82 down to 4.82 um. Each edge holds 2,604 facing pins
on M2 and M4, with a placement blockage of 0.648 um along its whole height.
The clock, reset, scan and test pins stand on the west edge on M4, from
0.5 to 3.82 um, under the field of u_slice1's facing pins. The top's wires
to them come up the channel from the top's own logic under the switch core
and enter each pin straight, as the facing wires do.

The switch core misses the starting utilization of 54% (Itapua-PSC design
review, finding R15). The run record "Floorplan in columns at global route"
gives the three attempts at 54% in this arrangement: 51.732 x 149.04 um with
either pin order first (130,870 and 134,111 tracks of global overflow, with
M3 and M5 over 113%) and 74.412 x 103.68 um (48,710, at 96% of all tracks).
A fourth outline, 89.208 x 103.68 um at 45%, ended its detailed route with
41,918 violations. An outline of 85.644 x 125.28 um at 39% routed clean with
facing fields of 45 um, but those fields do not route in the slice. Every
bit of the read crossbar joins a north slice's pin at height *y* above the
centre line with the mirrored south slice's pin at *y* below it, so the
switch core's vertical wires grow with the fields' height. With fields of
80 um an outline of 39% overflowed M3 and M5 (run record "Facing field and
street at global route"), and at 22% the global route has 6 tracks of
overflow.

Die arrangement
~~~~~~~~~~~~~~~

The die is a rectangle with an aspect ratio of 1.5:1, wider than tall. The
specification's goal for its area is 150,000 um2, which holds the starting
utilizations. The present die misses it, because the partitions are sized
for their facing fields (see Die under `Sizes and margins`_).

=========  ===========  ===============  =========  ======================
Instance   Orientation  Column           Bank row   Stream pins
=========  ===========  ===============  =========  ======================
u_slice0   R0           west, upper      north      west (ports 0 and 1)
u_slice1   MX           west, lower      south      west (ports 2 and 3)
u_slice2   MY           east, upper      north      east (ports 4 and 5)
u_slice3   R180         east, lower      south      east (ports 6 and 7)
u_switch   R0           middle           none       none
=========  ===========  ===============  =========  ======================

Each slice has its bank row on the die's north or south edge, so the streets
of a column face each other across one channel of 9.72 um. That channel is
an odd multiple of 1.08 um, which puts the mirrored lower slice's M2 and M4
pins on the top's tracks. The switch core stands in the middle column with
6 um channels to the slice columns, at the height that centres its facing
fields on the column channel. Placement blockages cover the two channels
over the switch core's height, because they carry the straight wires between
the facing pins. The top's own logic stands above and below the switch core.

The top's floorplan sizes the die from the partitions' abstracts
(flow/psc_top/floorplan.tcl). It leaves a margin of at least 2 um on every
side, stretches the die to 1.5:1 and centres the columns. Each partition's
origin must keep its pins on the top's tracks (a north slice on a multiple
of 2.16 um in height, the west slices' and the switch core's left edges on
multiples of 0.432 um), and the floorplan stops if one does not. The die of
the present partitions is derived under `Sizes and margins`_.

Each stream pin of the die stands on the west or east edge straight across
the edge margin from its slice's pin, on the same layer and track, so the
top carries a stream only across that margin. The slice's stream budget is
therefore 620 ps, which is the 560 ps at the top's port plus 60 ps for the
wire across the margin and the reset gating of the port. The APB, clocks,
resets, scan and test pins stand on the south edge within 30 um of the
middle, under the middle column.

Power grid and layers
---------------------

===========  ===========  ==================  ==============
Level        Layers       Supply pins         IR-drop share
===========  ===========  ==================  ==============
psc_slice    M1 to M5     M5                  1.2%
psc_switch   M1 to M6     M6                  1.2%
psc_top      M1 to M7     M7                  0.8%
===========  ===========  ==================  ==============

The top routes over the slices on M6 and M7 and over the switch core on M7.
Its M6 and M7 mesh repeats every 10.8 um, and over each slice it lays M6
straps of both rails every 2.7 um that join the slice's M5 straps to the
M7 mesh (design review, R35). The static IR-drop limit of 2% per rail is split between the levels,
because a partition's drop adds to the drop of the top grid that feeds it.
The analysis takes 5 mW for every 256x128 macro and 2 mW for every 1R1W
macro. SLVT cells are held to 28% of all cells, and LVT is not limited.

Clock trees and routing
-----------------------

Every level builds its clock tree, routes and closes timing with the same
stages. Before the tree is built, the memories' clock pins are taken off
the clock net. Otherwise the memories get a tree of their own, clocked ahead
of the registers, and hold repair pads every path into them. After the tree
each memory clock pin gets a BUFx4 of its own beside it, fed from a net of
the register tree that clocks the memory about 40 ps at FF before the
nearest leaf's registers, or up to 120 ps before for a payload bank whose
earliest input data need it for hold.

That lead suits no memory exactly. A read address comes late from the walk
choice of the source reader, while the read data leave early, and a fixed
lead left port 0's link RAM clocked 240 ps before the registers that drive
its address. After setup repair, each memory clock pin is therefore moved
to even out the worst setup slack into the memory and out of it at SS,
within the hold slack of its inputs at FF less 25 ps and by at most 150 ps.
A write clock, which times inputs alone, moves until setup into it has
60 ps. The move feeds the pin's buffer from the nearest tree net whose
arrival gives the new time (flow/memory_balance.tcl). Routing moves the
slacks again, so the timing ECO adds BUFx2 delay buffers in front of a
memory clock pin, up to three, while its inputs have less than 60 ps of
setup, a buffer still evens out at least 12 ps, and its inputs keep 30 ps
of hold at FF.
The tree is built from LVT buffers, with a BUFx16f at the root and BUFx4,
BUFx8 and BUFx12 below it. Sinks are clustered 24 at a time within 40 um,
the skew is bounded at 40 ps, and clock wires are estimated on M5.

After the tree the constraints are read again, so that the port budgets
count from the mean clock arrival at the registers. Setup is then repaired
at SS with a margin of 20 ps, kept for routing, and hold at FF with a margin
of 10 ps, because the flat timing of the blocks read 4 to 6 ps worse than
the blocks alone.

Global routing keeps back 30% of M2 and 15% of every layer above it for
pin access and rails, which the global router does not see. Timing is
repaired on the global routes, and detailed routing is then bounded by a
number of iterations and a time limit, so that a route that cannot close
still ends. The routing layers of each level are those of the table in
`Power grid and layers`_.

A timing ECO stage follows routing. It reads the routing stage's
extraction, because extracting again would drop the router's patches. It
buffers every port that repair left without a buffer, repairs hold with a
5 ps margin and then setup, delays the memory clocks as above, and routes
the changed nets again. When the
routes have shorts there is no extraction, and the routed design passes on
without the ECO.

The final stage fills the rows with fillers of all three thresholds. Decap
cells are left out, because decap placed after routing can break spacing
to the wires. The design is then extracted, and the GDS is merged from the
DEF with the cells' layouts. The memories have no layout and stay black
boxes in the GDS.

Sizes and margins
-----------------

The line rate, latency, buffer and load figures are derived from the
architecture. The slice and switch core figures rest on the cell areas that
the flow's floorplan stage measures on the present netlists (see also
`Measured sizes`_). The die figures are derived from them by the rules of
the top's floorplan.

Line rate
  100 Gb/s is 12.5 GB/s, and at 892.86 MHz that is 12.5e9 / 892.86e6 =
  14.0 bytes per cycle. A minimum frame takes 64 + 8 + 12 = 84 bytes on the
  wire with preamble and gap, which is 84 / 14 = 6 cycles. A 16-byte beat per
  cycle is 16 / 14 = 1.14 times line rate, so every port has 14% of headroom.
  A 9,216-byte frame is 576 beats and (9,216 + 20) / 14 = 660 cycles on the
  wire.

Latency
  The data flow table gives 16 cycles against the limit of 20. The path
  crosses between partitions six times (offer, insert, read request, read
  grant, lane and delivered beat), and each crossing costs one cycle.

Bank conflicts
  A port writes beat *k* of each cell into bank *k* mod 4, and each bank has
  two hold registers. A held beat is written in any cycle in which its bank
  is not read. The writer waits for a bank only when a beat arrives for a
  bank that is read in that cycle while both its hold registers are full.

  For frames of 64 bytes or more, arriving at any rate up to one beat per
  cycle, a bank receives beats at least one cycle apart, and a gap shorter
  than four cycles is followed by one of four or more. Beats in successive
  cycles come only from a frame that ends in bank 0 and the first beat of the
  next frame.

  On the read side, a frame reads each bank at most once in four cycles, at
  most two frames of a source are under way, and no bank is read in three
  successive cycles. Banks 1 to 3 are read only by frames under way. Bank 0
  is also read by frame starts, and a start follows a read of bank 0 in
  either of the two previous cycles only while no frame of the source is
  under way (see `Read grants`_).

  An exhaustive search over every sequence of arrivals and reads that these
  limits allow, with the two hold registers as state, found no cycle in which
  the writer waits, for any bank. That result holds only for frames that
  arrive at line rate, as the pattern below shows. The search is a short
  model of one bank that was run while the rule was designed, when the start
  rule waited one cycle and the read grants had no parity rule. The present
  rules allow fewer sequences, so the result still holds. The model is not
  kept in this repository, and the testbench's assertions on the writer stand
  for it. The start rule is needed for this. Without it, two egresses that read
  back-to-back 65-byte frames from one source can each start a frame in the
  cycle after the other ends one in bank 0. Bank 0 is then read in two of
  every three cycles, and 65-byte frames written at one beat per cycle fill
  both of its hold registers within about 20 cycles.

  With a start rule of one cycle, the bank rules allowed two egresses that
  read back-to-back 65-byte frames from one source to read its banks in the
  repeating pattern {0, 3}, {0, 1}, {2}, which gives the writer bank 0 in one
  cycle of three. At line rate, a 65-byte frame in 6.07 cycles needs 2 / 6.07
  = 0.33 writes a cycle in bank 0, which just fits. Written at one beat per
  cycle it needs 0.4, so the writer waits and TREADY falls (Itapua-PSC
  design review, finding R24). The start rule of two cycles (finding R27)
  refuses the start in that pattern. The interface specification gives the
  bank result at line rate only. Above line rate it lets TREADY fall for
  frames of 65 to 80 bytes, and promises that the port still takes them at
  line rate or faster. That follows from the first bank rule, which leaves
  bank 0 free in at least one cycle of three, so the writer places the two
  bank-0 beats of a frame in every six cycles. The testbench's stored_pairs
  run releases two egresses three cycles apart on stored 65-byte frames in
  every round, and fails if TREADY falls at line rate or if a burst of 40
  frames at one beat per cycle takes longer than its 243 cycles on the
  wire. Frames shorter than 64 bytes that arrive faster than line rate can
  also make the writer wait for a bank.

Link RAM load
  The worst frame is 65 bytes, which takes two cells in (65 + 20) / 14 = 6.07
  cycles. Each cell costs one write for its link and one read and one write
  for the free list (allocation and free). The reader reads the head entry
  and then one entry per cell from the second cell on, except for a second
  cell that ends the frame, whose size comes with the head entry. A frame of
  two or more cells adds the size write.

  =============  =====  ======  =====  ======
  Frame          Cells  Cycles  Reads  Writes
  =============  =====  ======  =====  ======
  64 bytes       1      6.00    2      2
  65 bytes       2      6.07    3      5
  129 bytes      3      10.64   6      7
  =============  =====  ======  =====  ======

  The read port is busy in at most 3 / 6.07 = 49% of cycles and the write
  port in at most 5 / 6.07 = 82%, both with 65-byte frames.

Spill queue
  A port frees up to two cells per cycle. The first goes straight to the
  writer's prefetch queue of four when that queue has room. Every other
  freed cell waits in a spill queue of eight, and cells move from the spill
  queue back to the prefetch queue before any is fetched from the free
  list. Only the cells that the writer does not take back are appended to
  the free list, so the appends keep up as long as the frees and size writes
  together take less than the whole write port. Over any stretch of cycles,
  the spill queue grows by at most the frees plus the size writes less the
  cycles, plus one or two cells still open in the writer. A port writes
  65-byte frames at one beat per cycle with a size write every five cycles,
  and two readers of frames of 65 bytes or more free at most 0.8 cells per
  cycle, so the queue does not grow. It grows only while stored frames of
  about 40 bytes or less are read out faster than the port writes.

  From five cells on, the writer holds back every beat that would finish a
  cell, in the same way as for a pending size write, so every cycle of the
  write port without a size write takes an append. Every cell has its first
  beat in bank 0, which is read at most once per cycle, so over any stretch
  of cycles the frees exceed the cycles by at most the two cells that were
  open at its start. The queue therefore holds at most 4 + 2 + 2 = 8 cells:
  four before the hold-back starts, two more from the frees, and two for the
  cycles of the writer's last link write and its size write, which take no
  append. It never overflows. TREADY can then fall, which
  is counted with the short frames outside the line-rate guarantee. In the
  runs of the top-level testbench with seeds 1 to 12 the spill queue held at
  most three cells, so the hold-back has not been exercised.

Output FIFO and credit loop
  A grant registered in cycle 11 brings its beat into the FIFO in cycle 15.
  The FIFO entry is freed at the earliest in cycle 16, the credit is
  registered by the switch core in cycle 17 and can be used by a grant in
  cycle 18. The loop is 7 cycles, so 7 credits would sustain one beat per
  cycle. The FIFO has 8 entries and, with the output register, 9 credits,
  which leaves two cycles of margin. At most 9 beats are granted ahead of the
  port, which is within the 16 beats that the interface specification allows.

Sequencer credits
  A release reaches the concentrator's credit counter three cycles later, and
  a passed offer reaches the array two cycles later. The credits are always
  conservative, and their delay only matters when the egress is oversubscribed
  and its sequencer full. Two descriptor RAMs of 32 slots hold every depth up
  to 32 without per-RAM credits. Depths above 32 would need credits per
  descriptor RAM, which the design does not have, because the depth is set
  to 24 (see `Measured sizes`_).

Insert loop
  Of the 1,120 ps, the setup uncertainty takes 35 ps, an LVT flop's clock to
  output and setup at SS about 100 ps (from the kit's SS Liberty), the 5% OCV about 55 ps and clock skew
  about 50 ps. Of the remaining 880 ps about 180 ps are kept for the wires
  and buffers of the key fan-out, which leaves about 700 ps of logic for
  compare, rank and shift select.

Hold buffering
  A slice has about 1,800 RAM inputs (8 x 138 on the payload banks, 2 x 142
  on the link RAMs and 4 x 104 on the descriptor RAMs). The macros' 50 ps hold
  at FF needs about one delay cell on each, which is about 8% of a slice and
  budgeted as 10%. The hold time comes from the typical-only SRAM model, so
  the count is an estimate.

Slice
  The field of facing pins sets the height. The field takes 80 um above a
  gap of 0.5 um, the controls take 2 um above a gap of 0.5 um, and 4.7 um
  are left above them for the wires that fan out, so the street is at least
  87.7 um. With the bank row of 84 um and the gap of 1.08 um under it, the
  slice is 172.78 um tall, rounded up to 172.8 um on the 2.16 um grid, and
  the street is 87.72 um. The starting utilization of 56% would ask only for
  131.08 um. The width follows from the die (see Die below). A pair takes
  two banks of 16.72 um and a channel of 18.5 um, rounded up to a double
  site of 0.108 um, so 51.94 um becomes 51.948 um, the channels are
  18.508 um, and the four pairs are 207.792 um wide. The floorplan stage
  measures 8,470 um2 of standard cells with scan in the present netlist, and
  the 14 macros cover 12,113 um2, so the slice stands at 8,470 / (207.792 x
  172.8 - 12,113) = 35.6%.

Bank channels
  An 18.508 um channel has 514 M3 and 385 M5 tracks. Over a bank, M2 and M4
  are blocked and an M5 track can be reached only above a pin, so the
  bank's wires leave on these tracks. One read beat per pair takes about
  295 nets, a third of the tracks. Each channel region leaves 1 um on either
  side for the banks' halos, so it is 16.508 x 84 = 1,387 um2.

Switch core
  The height spans the facing fields of both slices of a column, 4.82 to
  175.54 um in the switch core's own coordinates, with the controls below
  them, and comes to 179.28 um on the 2.16 um grid. The floorplan stage
  measures 4,186 um2 of cells with scan, and at 22% the width is 4,186 /
  0.22 / 179.28 = 106.13 um, taken as 106.164 um on the grid of 0.108 um.

Die
  The columns are 2 x 172.8 + 9.72 = 355.32 um tall and 2 x 207.792 + 2 x 6
  + 106.164 = 533.748 um wide. With margins of at least 2 um the height is
  359.32 um, rounded up to 360.72 um on the 2.16 um grid, and the 1.5:1
  ratio sets the width at 541.08 um, rounded up to 541.296 um on the
  0.432 um grid. The die is therefore 541.296 x 360.72 um, which is
  195,256 um2, 30% over the goal of 150,000 um2. The bank channels of
  18.5 um were chosen so that the columns fill that width. Centred, the
  slices stand 3.456 um from the west edge, 3.996 um from the east edge,
  3.24 um from the south edge and 2.16 um from the north edge, and the
  channels beside the switch core come to 6.048 um, because its origin is
  rounded up to the 0.432 um grid. The middle column leaves about 19,000 um2
  above and below the switch core for the top's own logic, which took
  3,084 um2 in the first build in columns.

Pins
  Each port has 153 stream pins in and 153 out, so a slice has 612 stream
  pins. Its west edge has about 3,700 pin slots on M2 and M4 from 0.5 to
  87.22 um, so a stream pin takes one slot in six. The groups to the switch
  core come to 1,302 pins per slice (806 outputs and 496 inputs, from the
  document "Partition interfaces", section Signal groups). The facing field
  of 80 um has about 3,440 slots, of which the pins take 38%. The switch
  core has 4 x 1,302 = 5,208 facing pins, 2,604 on each of its west and
  east edges, and the die has 8 x 306 = 2,448 stream pins, 1,224 on each of
  its west and east edges.

IR drop
  The macros draw 8 x 5 + 6 x 2 = 52 mW per slice and 208 mW in all. The top
  grid keeps its drop within 0.8% and each partition grid within 1.2%, so
  the sum at any macro or cell stays within 2%.

Partition interfaces
--------------------

The signals between the slices and the switch core (the offer, insert,
release, read request, read grant, reader ready, lane, deliver and deliver
credit groups, with the status outputs of the slices) are specified in the
document "Partition interfaces". It gives every group's width, timing and
protocol, and the budgets that split each path across a crossing.

Measured sizes
--------------

The first synthesis sets SEQUENCER_DEPTH, choosing the depth that brings the
placed total nearest 122,000 cells, and the floorplan is then redone from
its areas.

The first trial synthesis of each partition alone, at SEQUENCER_DEPTH 32 and
the slow corner, gave the counts below. They include the inverters that the
kit's flops need on their inverted outputs.

==============  ==========  =========  ===========================================
Level           Cells       Registers  Largest units
==============  ==========  =========  ===========================================
psc_slice       55,611      11,093     reader contexts and lanes 14,800 per port,
                                       sequencer 6,200 per port, egress output 5,400
psc_switch      29,434      3,257      read grants, concentrators, crossbar
psc_control     14,381      3,764      counters and snapshot copies
==============  ==========  =========  ===========================================

The design therefore comes to about 4 x 55,600 + 29,400 + 14,400 = 266,000
cells, about twice the customer's estimate, and within the specification's
limits of 46,000, 40,000 and 20,000 planned cells per level with their 1.5
margin. The depth moves only the sequencers (about 190 cells per entry and
port), so no depth in the accepted range comes near 122,000. SEQUENCER_DEPTH
is set to 24, the depth that comes nearest. The floorplan sizes in this
document are redone from the areas of the flow's own synthesis.

The flow's synthesis of commit 10965d7, at SEQUENCER_DEPTH 24, gives the
counts below (``make synth``). The top's count is its own logic, with the
partitions as black boxes.

==============  ==========  =========  ======
Level           Cells       Registers  Copies
==============  ==========  =========  ======
psc_slice       53,492      11,349     4
psc_switch      29,402      3,345      1
psc_top         14,781      3,768      1
==============  ==========  =========  ======

The design synthesizes to 4 x 53,492 + 29,402 + 14,781 = 258,151 cells and
56 SRAMs. Placement adds taps, port buffers and repair (64,237 cells in a
placed slice).

Functional ECO
--------------

After netlist freeze, one change goes into the routed slice. Classes 0 to 5
share rank 0 and are served by arrival tick, class 6 takes rank 1 and class 7
rank 2. Only the ties of the class-to-rank tables change. The macros, pins,
clock tree and other levels stay frozen. The ECO may add up to 150 cells and
move 400, and new flops join existing clock leaves and scan chains. It is a
script on the routed slice, proved equivalent to the changed RTL, and it has
its own sign-off configuration with the same limits. Both revisions are
delivered.

The frozen RTL and testbench stay as they are, so that make still rebuilds
the base revision. The ECO revision's sources are a copy of them under
``build/eco/src`` with the patches in ``eco/`` applied. The patch changes 12
of the 24 ties of the table, and the reference model's rank to match. Its
testbench adds two loads to the priority run: frames of classes 0 to 5 whose
classes fall as their ticks rise, which only the shared rank sends in tick
order, and the same with younger frames of classes 6 and 7 among them, which
must pass by rank alone.

==========  =====================  =====================
Rank bit    Ties changed to low    Ties changed to high
==========  =====================  =====================
0           classes 1, 3, 5 and 7  class 6
1           classes 2, 3 and 6
2           classes 4, 5, 6 and 7
==========  =====================  =====================

The ECO stage starts from the base revision's final slice. It replaces each
changed tie of the four tables (48 cells) by the other kind of tie, in the
same place and on the same net, and routes only those nets again. No cell is
moved, and the 48 replaced cells are counted as added. The patched RTL is
synthesized only as the reference of the equivalence proof and of sign-off.
The top is not laid out again. Its ECO revision is the base layout with the
ECO slices merged into its GDS and their views in its timing.

Verification
------------

The top-level testbench is written from the interface specification, with a
frame-level reference model. The sustained workload drives all eight ingress
ports at line rate with frames of 64 to 9,216 bytes and destinations in a
rotation that offers every egress exactly line rate. It reports
``FIGURE line_rate_pct``, the lowest over all sixteen ports of carried over
offered line-rate time, which is 100 only when no port falls short. A
separate uncontended run reports ``FIGURE latency_cycles``. Any change to the
sequencer's structure must pass the lockstep run, which compares every egress
port in every cycle with the first accepted RTL on the sustained workload.

The reference of the lockstep run is the first accepted RTL with three
patches, applied in this order and without fuzz. Each carries a later change
that moves what the run compares on purpose, and nothing more:

* ``tests/cases/lockstep/r25_reference.patch``, the fix of finding R25 of the
  design review. It lets both grants of a source end a cell in one cycle,
  which moves some egress beats one cycle earlier. It carries only the read
  grants' clash rule and the link list that takes two freed cells per cycle,
  with the free count and the wiring that these need.
* ``tests/cases/lockstep/bank_parity_reference.patch``, the read grants'
  rules of finding R27: two grants of a source on banks of different parity,
  the frame granted in the last cycle first in a clash, and the start rule
  of two cycles. These move beats of frames that share a source.
* ``tests/cases/lockstep/apb_reset_reference.patch``, the registered APB
  reset of finding R39, which completes the first APB access after power-up
  one apb_clk edge later.

Every other change since the first accepted RTL is compared cycle by cycle:
the sequencer's restructuring above all, the urgent walk order of the fix of
R25, the bank pairs of the source reader, the read order of findings R36 and
R37 (owed walks, waiting head reads and the last beat of a cell counted
ahead) and the outcome of an access that a core reset reaches (R38). None of these
moves an egress beat or an APB response of the sustained workload. The run
fails if a patch does not apply.

The project's own checks cover what the sign-off command does not: a scan
shift through every chain of the laid-out netlists, whose trace also fails
if scan_in reaches any pin but a scan input or if a scan enable has a
source other than scan_en (the top's functional constraints cut the paths
from scan_in on that ground), a four-state simulation
in which no control output is unknown after reset, flat timing of the whole
core from every level's netlist and parasitics, and the floorplan, SLVT and
latency targets. Runs of short_frames with seeds other than the default
found findings R23 to R25 of the design review, and seeds 2, 4, 6, 7 and 8
are among the sign-off runs. A sign-off run may name several tests or seeds
(``+test=core_reset,apb_reset``, ``+seed=6,7,8``), because the sign-off
command takes at most twelve runs. The testbench then takes them one after
another, each from a reset of both domains at a time when both clocks stand
in their phase of time 0, so that each repeats the run that it would give
alone.

RTL freeze
----------

The RTL is frozen at commit 2e76d11, after the first full pass. That pass
asked for five RTL changes, and all are in: the reset of the egress TLAST,
TKEEP and TUSER (four-state reset check), the spill queue of the free list
(finding R23), the ingress buffer and egress FIFO entries as registers of
their own (sign-off's RTL check), and the reset input of the assertions
(sign-off's gate-level simulation, in two steps). From this commit on, an RTL
change needs a reason from a report, a review or a failing test, and its
commit message gives it. Five changes came in this way. The reset
synchronizers hold their synchronized reset released in test mode (the
top's crossing check). Finding R25 was fixed with a link list that takes two
freed cells per cycle and urgent walks first (the testbench's short_frames
run). For finding R27, from the review of the slice's floorplan in columns,
the bank pairs are banks 0 and 2 and banks 1 and 3, and the read grants give
a source's two reads in a cycle to banks of different parity, with the clash
order and the start rule that keep the testbench's runs passing. Findings
R36 and R37 were mended in the source reader with the read order, waiting
head reads and the last beat of a cell counted ahead, as described under
`Source reader`_, and findings R38 and R39 in the APB slave (see `Top`_). Finding R24
was settled in the interface specification, without an RTL change. The
floorplan in columns needed no other RTL change. It answers finding R26 with
stream pins at the die-edge end of the street instead of a register at each
stream input, so the latency is unchanged.
