Floorplan in columns at global route
====================================

The slices now stand in two columns with their stream pins at the die-edge
end of the street and their switch-core pins at its inner end, and the
switch core stands in the middle column (Itapua-PSC specification,
`Floorplan`). Each version below was placed by the flow's floorplan and
placement stages and then routed globally without a clock tree by
``scripts/global_route_trial.tcl``, with the routing stage's layer
adjustments. The slice versions were synthesized from commit d11969e, the
last three with the bank-pair change of the read grants (design review,
R27). The runs were made on the machine in a build folder of their own and
are not repeated by make.

Slice
-----

=====  =====================================================  ========  =========  =========  =========  =========
Run    Floorplan                                              Street    Channels   Overflow   Wire (um)  Setup
=====  =====================================================  ========  =========  =========  =========  =========
A      16 um channels, small RAMs together at the south       81%       27%        165,412    1,009,113  -401.8 ps
       edge's middle, channels hold their banks' fan-in
A2     as A, without the channel regions                      81%       none       155,140    1,152,415  -322.2 ps
B      16 um channels, small RAMs spread, channels also       70%       44-52%     383,896    1,281,398  -451.1 ps
       hold their banks' fan-out and the logic whose
       inputs all come from there
C      12 um channels (banks 0 and 2, 1 and 3 paired),        61%       68-71%     278,549    1,212,446  -337.6 ps
       rule of B with a fan-out of one level
C2     as C, fan-in only but with the rule of B               61%       66-69%     291,719    1,224,253  -378.8 ps
D      12 um channels, channels hold their banks' fan-in      72%       38%        121,549    979,725    -297.5 ps
       alone, small RAMs spread
=====  =====================================================  ========  =========  =========  =========  =========

Overflow is the global router's total over M2 to M5, in tracks. Street and
channel figures are cell area over free area from the floorplan stage.

In every version the horizontal layers carry the overflow: in D, M2 is at
88.5% and M4 at 86.5% of their capacity while M5 is at 43.9%. Everything in
the slice flows east and west now. The ingress streams enter at the west end
and reach the banks along the north edge, the read beats leave the bank
channels for the east end, and the delivered beats cross the whole street
to the egress streams. The half-perimeter wire of version A was 391,636 um
horizontal against 301,639 um vertical, while the street's horizontal
tracks add up to about 450,000 um before the router's adjustments.

Moving more logic into the channels did not help. The channels' M2 and M4
serve the banks' pins, so logic there at 44 to 71% density overflowed the
channels themselves (B, C, C2), and their wire grew. The paired banks 0 and
2 send one read beat down each channel where banks 0 and 1 sent two, and
with channels of 12 um the street grows from 53.16 to 63.96 um. Version D,
which keeps only the hold registers, their clock gates and the write
multiplexers in the channels, is the best and is the slice's floorplan.
Its remaining hot spots are the west strip of stream registers (x 0 to 18
um) and the columns over the small RAMs, each of which narrows the street by
up to 29 um.

Switch core
-----------

=====  ==========================  ============  ========  =========  =========  =========
Run    Outline                     Utilization   Order     Overflow   Wire (um)  Setup
=====  ==========================  ============  ========  =========  =========  =========
S1     51.732 x 149.04 um          54%           groups    130,870    677,175    -59.4 ps
                                                 first
S2     51.732 x 149.04 um          54%           lanes     134,111    678,053    -44.9 ps
                                                 first
S3     74.412 x 103.68 um          54%           lanes     48,710     693,158    -78.4 ps
                                                 first
S4     89.208 x 103.68 um          45%           lanes     19,680     750,394    -49.8 ps
                                                 first
=====  ==========================  ============  ========  =========  =========  =========

A north slice's facing pins land on the switch core's edge in its own
order, and the mirrored south slice's pins in the reverse order, so every
bit of the read crossbar spans the two halves. The tall, narrow outlines S1
and S2 overflowed on the vertical layers (M3 at 113 to 115%, M5 at 116 to
117%), whichever group came first. The shorter outline S3, which only just
spans both facing fields, balanced the two directions but stood at 96% of
all tracks. S4 at 45% routed in detail to 41,918 violations after 30 rounds
(515 s), with -56.7 ps of setup, so it was not taken. A first detailed route
of S4 stopped at once with 9 input buffers under the pin field that had no
access point. A keep-out of 0.648 um now runs along every field of edge
pins. These are the three attempts at the specification's 54% that design
review finding R15 asks for. The switch core is laid out at 39% in an
outline of about 85 x 125 um, which the die's area goal still allows.
