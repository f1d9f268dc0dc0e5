Itapua-PSC interface specification
==================================

Itapua-PSC is the switching stage of an eight-port 100GbE cut-through switch.
Every port has an ingress stream that takes frames from a MAC and an egress
stream that sends frames to a MAC, both 128-bit AXI4-Stream on core_clk. A
frame is switched to the egress port named in its TUSER, and it can start to
leave before it has fully arrived. An APB3 port on apb_clk holds the
configuration and the counters. Everything in this document is seen at the
pins of psc_top, and it is what the top-level testbench checks.

The core has two revisions with identical ports and registers. They differ
only in how the class of a frame sets its priority (see `Revisions`_).

Ports
-----

In the table, ``p`` runs from 0 to 7, so every stream signal exists eight
times.

=============================  =====  =====  ==========  ============================================
Port                           Dir    Width  Clock       Use
=============================  =====  =====  ==========  ============================================
core_clk                       in     1                  892.86 MHz (1.120 ns) in function mode
core_rst_n                     in     1      async       core domain reset, active low
apb_clk                        in     1                  100 MHz, asynchronous to core_clk
apb_rst_n                      in     1      async       APB domain reset, active low
``ingress{p}_tdata``           in     128    core_clk    payload, byte 0 in bits 7:0
``ingress{p}_tkeep``           in     16     core_clk    valid bytes of the beat
``ingress{p}_tlast``           in     1      core_clk    last beat of a frame
``ingress{p}_tuser``           in     6      core_clk    [2:0] egress port, [5:3] class
``ingress{p}_tvalid``          in     1      core_clk    beat offered
``ingress{p}_tready``          out    1      core_clk    beat accepted when high with TVALID
``egress{p}_tdata``            out    128    core_clk    payload, byte 0 in bits 7:0
``egress{p}_tkeep``            out    16     core_clk    valid bytes of the beat
``egress{p}_tlast``            out    1      core_clk    last beat of a frame
``egress{p}_tuser``            out    6      core_clk    [2:0] source port, [5:3] class
``egress{p}_tvalid``           out    1      core_clk    beat offered
``egress{p}_tready``           in     1      core_clk    MAC takes the beat
apb_psel                       in     1      apb_clk
apb_penable                    in     1      apb_clk
apb_pwrite                     in     1      apb_clk
apb_paddr                      in     12     apb_clk     byte address
apb_pwdata                     in     32     apb_clk
apb_prdata                     out    32     apb_clk
apb_pready                     out    1      apb_clk
apb_pslverr                    out    1      apb_clk
scan_en                        in     1      static      scan shift enable
test_mode                      in     1      static      test mode
scan_in                        in     12     see text    one bit per scan chain
scan_out                       out    12     see text    one bit per scan chain
=============================  =====  =====  ==========  ============================================

The timing budgets at the pins are given against the clock of each port.

==================================  ==============  ===========  ============
Ports                               Clock           Input delay  Output delay
==================================  ==============  ===========  ============
ingress and egress streams          core_clk        560 ps       560 ps
APB                                 apb_clk         4.0 ns       4.0 ns
every port in scan shift            its own clock   4.0 ns       4.0 ns
==================================  ==============  ===========  ============

Ingress TREADY and egress TVALID also depend combinationally on core_rst_n
(see `Resets`_). Both resets are asserted asynchronously, and their release
is synchronized inside the core, so in function mode you may assert and
release them at any time.

Frames on an ingress port
-------------------------

A frame is a run of beats that ends with a beat whose TLAST is high. A beat
is transferred on a rising edge of core_clk at which TVALID and TREADY are
both high. The core takes the egress port (TUSER[2:0]) and the class
(TUSER[5:3], 7 is the highest) from the first beat of the frame and ignores
TUSER on later beats. A frame may name its own port as egress port.

TKEEP is all ones on every beat but the last. On the last beat it is a
contiguous run of ones from bit 0, so the last beat carries 1 to 16 bytes.
Bytes outside TKEEP are ignored. Other TKEEP patterns are not allowed, and the
core's behaviour for them is not specified.

Frames of 64 to 9,216 bytes are covered by the throughput and latency figures
below. Shorter frames are switched like any other frame but are not covered.
Frames longer than 9,216 bytes are not supported.

The MAC may leave gaps (TVALID low) between beats and between frames. It must
hold a beat stable while TVALID is high and TREADY is low.

TREADY does not depend on TVALID. Apart from the reset gating it is driven by
a register, and it is low only for the following reasons:

* core_rst_n is low, or the core domain is still leaving reset, or the port
  has not yet built its free list (STATUS[8+p] is 0). TREADY rises no later
  than the 71st core_clk edge after core_rst_n rises. The top-level
  simulation shows the 70th, and the reset synchronizer can take one edge
  more for a rise close to an edge.
* The next beat would be the first beat of a frame, and the port's descriptor
  queue (four frames) is full. This is how a congested egress holds back its
  sources.
* The next beat needs a cell and no cell of the port is free, or a beat
  shortly before it waits for a cell that is on its way from the free list
  (see `Storage at an ingress port`_). Apart from the next two reasons, this
  is the only reason why TREADY can fall within a frame of 64 bytes or more.
* A frame of 129 to 144 bytes (nine beats) has its last two beats accepted
  on successive edges, and the next frame's first beat is accepted on the
  edge after them. TREADY is then low for exactly one cycle, the one after
  that first beat, so the second beat of the next frame is accepted two
  edges after its first. BACKPRESSURE_CYCLES counts that cycle when the
  second beat is offered in it. The core writes the size of a frame's
  second cell into the head cell's link entry one cycle after the second
  cell's own entry, and the ninth beat, which ends a cell, waits for that
  write. Such frames are still accepted faster than line rate (10 cycles
  against 10.6 to 11.7 on the wire), and the next frame still arrives at
  line rate as defined under `Frames on an egress port`_. Frames that
  arrive at line rate can meet this case too, and the port then falls one
  cycle behind the line for that cycle.
* Frames of 65 to 80 bytes (five beats) arrive faster than line rate while
  two egresses read such frames from the port back to back (reading is
  defined under `Frames on an egress port`_). The two
  egresses' frame starts can then read bank 0 in two cycles of three, and
  the port, which writes two beats of every such frame into bank 0, waits
  for the bank. TREADY then falls within frames, and before first beats once
  the descriptor queue holds four frames whose first cell is still waiting
  for the bank. Bank 0 is free in at least one cycle of three, so over a
  burst the port still accepts such frames at one every six cycles or
  faster, which is at least line rate, and no frame is lost. At line rate
  (6.07 cycles for a 65-byte frame) the port never waits for a bank, and
  TREADY does not fall for this reason.
* Frames shorter than 64 bytes arrive faster than line rate and find both
  held beats of their bank still waiting for the bank. Such frames are
  outside the line-rate guarantee.

Every frame accepted at an ingress port leaves its egress port exactly once,
intact, unless a core reset intervenes. The core never drops a frame because
an egress is congested. It holds back the ingress ports instead.

Storage at an ingress port
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port stores its frames in 256 cells of 64 bytes (16,384 bytes). A frame
takes a cell at its first beat, and one more at the fourth beat of every cell
that is not its last, because that cell's link entry must name the next
cell. A beat that needs a cell is therefore the first beat of a frame or the
fourth beat of a cell (beats 3, 7, 11 and so on of the frame). TREADY is set
before the core sees the beat's TLAST, so a fourth beat that would end the
frame is treated as needing a cell, although it takes none. The port uses a
cell again once its last beat has been read for the egress, which is up to
16 beats before the egress takes that beat, and every cell is free again
when all frames have left.

At the ports, a cell counts as free from the edge at which its egress takes
the cell's last beat (the fourth beat of the cell, or the frame's last beat)
until the edge that accepts a beat that takes it. The number of free cells
is therefore 256, less the cells taken by accepted beats, plus the cells
whose last beat has been taken. Because cells are used again before the
egress takes them, this number can fall below 0.

TREADY is low before a beat that needs a cell, for want of a cell, only while
no cell is free by this count. Apart from the case at the end of this
section, this is the only way in which a shortage of cells shows at the
ingress. Once the port has used all 256 cells, counting a cell as used until
its last beat has been read for the egress, TREADY is low before every beat
that needs a cell.

A source whose egress is paused therefore stores frames until a beat finds
no free cell, or until its descriptor queue or the egress's sequencer is
full. It fills all 256 cells only if a frame ends within the first three
beats of the last free cell. Otherwise the frame that reaches the last free
cell is accepted up to the third beat of that cell, and the rest of it waits
until cells are freed. A new frame that finds *k* free cells, with none freed
meanwhile, is accepted up to beat 4\ *k* - 2. With one free cell that is
three beats, so the frame's first cell is not complete and its descriptor is
not offered to the egress until cells come free. Note that an egress reads
ahead while its TREADY is low (see `Order of frames at an egress port`_), so
a paused egress can free a few cells of the frame that it has taken.

The port keeps four free cells fetched ahead from the free list, and a cell
whose last beat is read goes straight back to them while there is room. The
fetches share the link RAM's read port with the head reads of frame starts
at the port and with the link reads of frames that egresses are reading
from it, and these go first. If they fill several successive cycles while
the port takes cells quickly, the fetched cells can run out while cells are
free. The beat that needs a cell then waits, and TREADY falls before the
second beat after it until a free cycle of the read port lets a fetch
through. A cell that is freed meanwhile also ends the wait. Until then each
egress makes at most five reads that hold off the fetch, the head reads of
two frames and three or four link reads. Such a run needs at least two
egresses that read frames of the port (see `Frames on an egress port`_), and
TREADY is then low for at most 41 cycles while cells are free.

Frames on an egress port
------------------------

An egress frame carries the bytes of the ingress frame in the same order
and at the same positions. TUSER[2:0] is the source port and TUSER[5:3] the
class, on every beat of the frame. TKEEP follows the ingress rule above, and
TLAST marks the last beat. Bytes outside TKEEP on the last beat are not
specified, but they stay stable with the rest of TDATA while the beat waits.

Once TVALID is high, TDATA, TKEEP, TLAST and TUSER stay stable and TVALID
stays high until the beat is taken, except when core_rst_n falls. The MAC may
hold TREADY low for as long as it likes. The core then stops reading for that
egress and, once its sequencer is full, holds back the frames for it at their
sources.

TVALID can fall between beats of a frame, because the core never sends a byte
that has not yet arrived at the ingress and a frame is cut through while it
arrives. The guarantee for the MAC is the following. Let the second beat of a
frame (beat 1) be taken at core_clk edge *t*. If the frame arrives at its
ingress at line rate or faster, the egress TREADY stays high from the edge
that takes beat 1 until the frame's last beat is taken, and while the egress
reads the frame no more than two egresses, this one included, read frames of
its source at once, then beat *k* (for *k* from 2 on) is taken no later than
edge *t* + floor(16 *k* / 14). A MAC that starts to send at the second beat
and then sends 14 bytes a cycle therefore never runs dry. A frame arrives at
line rate or faster when its beat *k* is accepted at the ingress no later
than edge *s* + ceil(16 *k* / 14), where *s* is the edge that accepted its
first beat.

An egress reads a frame from the later of two edges until the edge at which
it takes the frame's last beat. The first is the edge that accepts the
frame's first beat at its ingress. The second is the edge at which the
egress takes the 16th beat before the last beat of the frame two places
ahead of this one at that egress, and it does not apply to the first two
frames after a core reset. The egress takes a frame from its sequencer, and
the frame's start reaches its source, once the last beat of the frame two
places ahead has been read, which can be a whole frame before this
frame's first beat leaves. Reading runs at most 16 beats ahead of the port,
so the core reads the frame, or reads the link list for it, only within
this interval. An egress therefore reads up to two frames at once, which
may come from two sources. Elsewhere in this document, reading a frame has
this meaning.

Order of frames at an egress port
---------------------------------

Each egress port has a sequencer, which holds the descriptors of up to
SEQUENCER_DEPTH (24) frames that wait for that egress. The egress reads at
most two frames from their sources at once, the frame that it is reading and one next frame. It
takes a next frame as soon as it has none. That is when the last beat of the
frame that it is reading has been read and the next frame takes its place, or
in the cycle after a descriptor enters the sequencer of an egress without a
next frame. It takes the first of the descriptors held in the sequencer at
that moment, in this order:

1. Higher rank first. In the base revision the rank is the class.
2. Within a rank, aged descriptors first. A descriptor is aged once its age
   (the current arrival tick minus its own, modulo 4,096) has reached 1,024
   ticks. Aged descriptors of one rank are equal to each other.
3. Then the older arrival tick first. A tick *a* is older than *b* when
   (*b* - *a*) modulo 4,096 is from 1 to 2,047.
4. Equal descriptors leave in the order in which they entered the sequencer.

The arrival tick of a frame is the value of the arrival tick counter when
its first beat is accepted. Every port samples the counter with the same
delay, so a frame whose first beat is accepted earlier never has a later tick.
The counter is described with TICK_INTERVAL under `Registers`_.

A descriptor that waits at its source longer than 1,024 ticks has its tick
clamped to an age of 1,024 ticks, so it is aged when it enters the sequencer.
This keeps every tick comparison within the 2,048 ticks for which it is
valid.

You can rely on these consequences:

* Frames of one source and one class to one egress leave in the order in
  which they arrived.
* The order among frames of different sources with equal class and equal
  arrival tick, or among aged frames of one rank from different sources, is
  free.
* Priority is strict. Lower classes can wait without bound while higher
  classes keep an egress busy, and aging does not change this because it
  acts only within a rank.
* The order applies only among descriptors held in the sequencer when the
  egress takes a frame. A descriptor that still waits at its source because
  the sequencer is full does not compete yet. Otherwise a frame's descriptor
  is held in the sequencer no later than 20 core_clk cycles after its first
  64 bytes (or all of a shorter frame) have been accepted, and never before,
  unless an older descriptor of the same source still waits ahead of it,
  and the 20 cycles then count from the cycle in which that older
  descriptor is held in its sequencer.
* A frame whose descriptor enters the sequencer after the egress has taken
  its next frame waits behind the frame being read and that next frame,
  whatever its class. A class 7 frame that arrives while the egress reads a
  9,216-byte frame can therefore wait behind two such frames, about 1,320
  cycles, even when the next frame reached the sequencer only a few cycles
  before it.
* While the egress TREADY is low, reading stops once its output buffer and
  the read pipeline are full, which is never more than 16 beats. If every
  frame is longer than 256 bytes, at most two frames therefore leave ahead of
  the order above after a pause, and every later frame follows it.

Contention
----------

Offers to one egress
  Each ingress port offers the descriptor at the head of its queue to the
  egress that it names. The switch core passes at most two offers to one
  egress per cycle, and only while that egress's sequencer has room. The
  offers that are not passed wait and are offered again. The choice rotates as
  a round robin that moves to the port after the last offer passed, so at
  most seven other offers to the same egress pass ahead of an offer that
  waits. Because the descriptor queue of a source is kept in order, a
  descriptor that waits also holds back the descriptors behind it, including
  those for other egresses.

Fairness as seen at the ports
  When several sources keep sending frames of one class to one egress faster
  than it can send them, each source gets an equal share. Over any interval,
  the numbers of frames that the egress sends from any two of these sources
  differ by at most SEQUENCER_DEPTH + 8. This follows from the round robin,
  which passes every waiting source once before it passes any source twice,
  and from the sequencer, which can reorder no more than its depth.

Two egresses reading one source
  Every source has two read lanes. Two egresses can read frames from one
  source (see `Frames on an egress port`_) at line rate at the same time,
  and reads never hold back that source's ingress while its frames arrive
  at line rate. Frames of 65 to 80 bytes that arrive faster can be held
  back, but never below line rate (see `Frames on an ingress port`_). Stored
  short frames that one of them reads back to back beside a frame of the
  other can be read below line rate (see `Throughput and latency`_). A
  third egress that needs the same source waits for its next frame until
  one of the two frames under way has been read.

A full sequencer
  Offers to a full sequencer wait at their source. When the descriptor queue
  of the source is full, its TREADY falls at the next frame's first beat. No
  frame is dropped.

A paused egress
  While the egress TREADY is low, its frames collect in its sequencer and then
  at their sources, whose payload stays in the source's cells. A source whose
  queue is blocked in this way stops accepting new frames for every egress.

A counter read while it counts
  Counter reads return the snapshot, never the live counter (see `Counters and
  snapshot`_).

Two APB accesses
  APB3 has one access at a time, so accesses never meet. An access that ends
  has taken full effect in the core before the next one starts.

Throughput and latency
----------------------

At 892.86 MHz a 100 Gb/s line carries 14 bytes per cycle. A minimum frame
occupies 84 bytes on the wire (64 bytes, preamble and gap), which is six
cycles. Each port can accept and send one 16-byte beat per cycle, 14% more
than line rate.

Every ingress port accepts and every egress port sends at line rate, for
frames of 64 to 9,216 bytes, on the sustained workload's rotation, which
offers every egress exactly line rate, with no more than two egresses reading
one source at once (see `Frames on an egress port`_). The sustained workload
run measures this as ``FIGURE line_rate_pct``, which must be 100. An egress
that is offered more than line rate within a shorter interval holds back its
sources, although the long-run load is below line rate. A 9,216-byte frame
keeps an egress for 660 cycles, for example, and short frames that another
source sends to it meanwhile fill its sequencer.

While a frame of another egress is under way at the same source, each frame
start of an egress that reads stored frames of that source back to back can
wait up to three cycles, so short frames are read below line rate (a 65-byte
frame in eight cycles against 6.07 on the line), and the source's TREADY can
fall at a frame start while such an egress catches up.

The latency from first beat in to first beat out is at most 20 cycles without
contention, and the design plans 16. Latency counts the core_clk edges from
the edge that accepts the first beat at the ingress to the edge at which the
egress presents that beat with TVALID high. It applies when the first four
beats arrive on consecutive cycles, the egress is idle with TREADY high, its
sequencer is empty, and no other frame uses the source or the egress. The
uncontended run reports it as ``FIGURE latency_cycles``.

Registers
---------

The APB port is APB3 with a 12-bit byte address and 32-bit data. Registers
are word aligned, and apb_paddr[1:0] are ignored. Bits that the table does not
name read as 0 and ignore writes.

=====================  ===========================  ========  ==========  ============  ====================================================
Address                Name                         Access    Domain      Reset         Contents
=====================  ===========================  ========  ==========  ============  ====================================================
0x000                  ID                           RO        apb         0x50534301    identification
0x004                  STATUS                       RO        apb         see text      [0] core domain in reset, [15:8] free list built, bit 8+p for port p
0x008                  TICK_INTERVAL                RW        core        16            [15:0] core cycles per arrival tick, 0 is taken as 1
0x00C                  CLOCK_CONTROL                RW        apb         0             [0] FORCE_ON, holds every clock gate open
0x010                  SNAPSHOT                     RW        core        0             write 1 to [0] to copy all 48 counters, reads 0
0x100 + 0x20p          INGRESS_FRAMES[p]            RO        core        0             frames accepted (TLAST beats accepted)
0x104 + 0x20p          INGRESS_BYTES[p]             RO        core        0             bytes accepted (ones in TKEEP of accepted beats)
0x108 + 0x20p          EGRESS_FRAMES[p]             RO        core        0             frames sent (TLAST beats taken)
0x10C + 0x20p          EGRESS_BYTES[p]              RO        core        0             bytes sent (ones in TKEEP of beats taken)
0x110 + 0x20p          BACKPRESSURE_CYCLES[p]       RO        core        0             cycles with ingress TVALID high and TREADY low
0x114 + 0x20p          LENGTH_MISMATCHES[p]         RO        core        0             egress frames whose length differs from the bytes sent
=====================  ===========================  ========  ==========  ============  ====================================================

Every other address is unmapped, including offsets 0x18 and 0x1C of each
port's block. STATUS shows the present state of both domains, synchronized
into apb_clk, so it has no reset value of its own.

Access timing and errors
~~~~~~~~~~~~~~~~~~~~~~~~

The outcome of every access is one of these:

=========================================================  ============================  ========  ===========================
Access                                                     Wait states                   PSLVERR   Effect
=========================================================  ============================  ========  ===========================
APB-domain register (ID, STATUS, CLOCK_CONTROL)            0 or 1                        0         normal
core-domain register, core domain running                  2 to 8                        0         normal
core-domain register, core reset reaches the request       2 to 8                        1         write dropped, PRDATA 0
core-domain register, core domain in reset                 0 or 1                        1         write dropped, PRDATA 0
unmapped address                                           0 or 1                        1         write dropped, PRDATA 0
write to a read-only register, its domain running          as for its domain             0         ignored
=========================================================  ============================  ========  ===========================

While the APB domain is out of reset, PSLVERR is low and PRDATA is 0 at
every apb_clk edge except the one that completes a transfer (PSEL, PENABLE and PREADY
high). PRDATA is not specified in the completing cycle of a write.

Core-domain registers are reached through a request and acknowledge handshake
into core_clk, which explains the wait states. The number depends on the
phase of the two clocks. The APB port sees the core domain as in reset while
STATUS[0] is 1. STATUS[0] rises within three apb_clk cycles after core_rst_n
falls, and falls within three apb_clk cycles after the core domain has left
reset (see `Resets`_). A core-domain access that starts while STATUS[0] is 1
ends at once with PSLVERR. A core-domain access that is still waiting for
the core when STATUS[0] rises takes its outcome from the core, within the
wait states of a running core domain. It ends with PSLVERR and PRDATA 0,
without effect, if the core reset reached its request first, and normally
otherwise. The core never repeats an access or makes one up by itself.

TICK_INTERVAL and the arrival tick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival tick is a 12-bit counter in the core domain. It is 0 after a core
reset, advances once every TICK_INTERVAL core_clk cycles and wraps from 4,095
to 0. With the reset value of 16, a tick is 17.9 ns, the wrap 73.4 us, and the
aging limit of 1,024 ticks 18.4 us. A new TICK_INTERVAL applies from the next
tick. The tick in progress when it is written may end after either the old or
the new interval. A written 0 reads back as 0 and acts as 1. Tests that must
wrap the tick quickly set TICK_INTERVAL to 1.

CLOCK_CONTROL
~~~~~~~~~~~~~

FORCE_ON holds every clock gate in the core open. It changes power only and
never changes what is seen at a port.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

There are 48 counters, six per port, all 32 bits wide on core_clk. They wrap
at 2^32, count from the cycle in which the core domain leaves reset, and
return to 0 with a core reset. They count events at the pins, after the
reset gating of TREADY and TVALID. BACKPRESSURE_CYCLES[p] therefore also
counts the cycles in which the port holds TREADY low while it builds its
free list.

A read of a counter returns its snapshot register. A write of 1 to
SNAPSHOT[0] copies all 48 counters into their snapshot registers on one
core_clk edge. The copy takes the counters as they stand at the start of the
core_clk cycle in which the request arrives, so an event counted in that
cycle is not in the snapshot. Every counter that one event affects (for
example INGRESS_FRAMES and INGRESS_BYTES for the last beat of a frame) is
updated on the same edge, so an event is either in all of them or in none.
At the ports this means that the snapshot holds every event before the first
cycle of the SNAPSHOT write and none after the write ends. Events during the
write may fall on either side. The write ends only after the copy, so a
counter read that follows it returns the new snapshot. Snapshot registers
are 0 after a core reset.

LENGTH_MISMATCHES counts egress frames whose descriptor carried a length
that differs from the bytes sent. The descriptor carries the length of every
frame that had ended when its descriptor left the ingress queue, and 0
otherwise, and 0 is never counted. The count stays 0 in correct operation,
and a frame cannot be made to mismatch from the ports.

Resets
------

The two domains are reset separately. A reset of one domain alone leaves the
other domain running.

Core reset
  core_rst_n is asserted asynchronously. From that moment every ingress TREADY
  and every egress TVALID is low, through a combinational path, so no stream
  transfer completes on a core_clk edge after core_rst_n has fallen. Note
  that an edge less than 560 ps after the fall may still see the old values,
  and a transfer on that edge is dropped with its frame. The core drops every
  frame in flight. An egress frame that was being sent ends
  without TLAST, and the MAC must abort it. An ingress frame that was being
  received is lost, and the first beat accepted after the reset starts a new
  frame, so the MAC must abort its frame too. The arrival tick, TICK_INTERVAL,
  SNAPSHOT, the counters and their snapshots return to their reset values.
  CLOCK_CONTROL keeps its value, and APB accesses to APB-domain registers work
  throughout. A core-domain access that the core reset reaches ends with
  PSLVERR and has no effect (see `Access timing and errors`_).

Leaving core reset
  The core domain leaves reset within three core_clk cycles after core_rst_n
  rises. TREADY stays low until the port's free list is built, and then the
  port accepts frames. A beat offered in the first cycle after the reset ends is
  not accepted before then. A core-domain access that starts in the first
  apb_clk cycles after core_rst_n rises ends either with PSLVERR and no effect
  or normally, depending on when STATUS[0] falls. Once STATUS[0] reads 0,
  every access completes normally.

APB reset
  apb_rst_n is asserted asynchronously. From that moment apb_pready is low,
  so no APB transfer completes while the APB domain is in reset. A
  core-domain write that was in progress may or may not have taken effect,
  and the reset never makes up an access of its own. If the master holds the
  access through the reset, it is carried out again as a new access after
  the reset. CLOCK_CONTROL returns to 0, so FORCE_ON is cleared. Traffic is
  not disturbed, and TICK_INTERVAL, the counters and their snapshots keep
  their values.

Leaving APB reset
  The APB domain leaves reset within four apb_clk cycles after apb_rst_n
  rises. An access that starts earlier, such as one in the first cycle after
  apb_rst_n rises, waits with PREADY low until then. From then on it takes
  the wait states and the outcome given under `Access timing and errors`_,
  so the first access after an APB reset or power-up can take more wait
  states than the table shows.

Power-up
  Hold both resets low for at least eight cycles of each clock, with both
  clocks running, because most registers are reset synchronously.

Scan and test mode
------------------

In function mode you must tie scan_en and test_mode low. In scan shift mode
both are high, and core_clk and apb_clk run at 100 MHz. test_mode holds every
clock gate open and holds both synchronized resets released, so the reset
pins reach only their synchronizers.

There are twelve chains, each within one partition and one clock domain.

=========  ====================  ==========
Chains     Partition             Clock
=========  ====================  ==========
2n, 2n+1   port slice n (0-3)    core_clk
8, 9       switch core           core_clk
10         top                   core_clk
11         top                   apb_clk
=========  ====================  ==========

The chains are stitched during layout, which also sets their lengths. The
RTL therefore drives scan_out at 0, and only the netlists after layout shift
through scan_in and scan_out. The value of scan_out in function mode is not
specified.

Revisions
---------

The base revision ranks every class by itself, so the eight classes are
served in strict priority. The ECO revision serves classes 0 to 5 together at
rank 0, in order of arrival tick, with class 6 at rank 1 and class 7 at rank
2 strictly above them. Everything else, including the ID register, is the
same in both revisions.

=====  ===============  ==============
Class  Rank, base       Rank, ECO
=====  ===============  ==============
0      0                0
1      1                0
2      2                0
3      3                0
4      4                0
5      5                0
6      6                1
7      7                2
=====  ===============  ==============
