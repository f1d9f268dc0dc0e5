Switch core routed at 40%
=========================

The first full pass took the switch core from placement through the clock
tree into routing at the specification's starting utilization of 54%, in
the band of 130 x 59.4 um that the track demand had set (see the record of
the tall band). Global routing did not close:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              175374        205776          117.34%            10 /  0 / 45800
   M3              286443        267740           93.47%             0 /  3 / 7418
   M4              221255        233324          105.45%             7 /  0 / 29022
   M5              205382        194198           94.55%             0 /  2 / 7160
   M6              134384        150051          111.66%             5 /  0 / 27013
   Total          1022838       1051089          102.76%            22 /  5 / 116413

Both directions are over, so the band is short of area, not of one layer.
The routing stage now takes back 30% of M2 and 15% of M3 to M6 for pin
access and rails, which the earlier trials did not, and demand at 54% is
about 84% of the raw tracks. The earlier detailed routes of the 120 um band
stopped at 227,066 violations at 54% and converged only at 39%
(design review, finding R15). The detailed route was therefore stopped.

The band keeps its width of 130 um, which the slices' facing pins need, and
its height now follows from 40%: 130 x 79.9 um for 4,162 um2 of cells with
scan. Placement density falls with it, from 0.58 to 0.44. The die grows from
503.5 x 335.6 um to 534.3 x 356.1 um at the same 1.5 to 1.

=========================  ==============  ==============
Figure                     54%             40%
=========================  ==============  ==============
Band                       130 x 59.4 um   130 x 79.9 um
Setup WNS after the tree   +27.9 ps        +34.3 ps
Global route usage         102.8%          76.0%
Gcell edges over           116,413         7,779
Gcell edges short          11,364          0
Setup WNS, global routes   -104.6 ps       -0.7 ps
Detailed route             stopped         0 violations, 171 s
Setup / hold, extracted    not reached     +10.4 / +14.7 ps
=========================  ==============  ==============

The 40% figures are those of the run at commit 90f4a8d. Its first final
stage reported +71.6 ps setup and -20.8 ps hold because the timer had not
taken the extracted parasitics; the stages now read them back. Sign-off's
timing on that layout passed slack in both modes at every corner, and its
electrical check found 31 input ports whose buffers repair had removed,
which the ECO stage now buffers again (43 ports).

The starting utilization of 54% is the customer's target, so this stands as
a miss in signoff/pending and in the README until the crossbar carries
fewer wires across the band or the target moves.
