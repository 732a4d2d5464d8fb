compact-01: the compact slice at global routing
================================================

compact-01 is the first layout of the compact derivative's slice, 249.408 x
54.810 um against the base's 282.24 x 61.56 um, judged at global routing
before its detailed routing was trusted (specification, section 13.4). The
layout flow ran on commit 4fb0866 (``make OUTLINE=compact route-fec_slice``),
and the base's figures come from run signoff-05's build of e1c6b5c. The
figures are those of ``make route-judge-fec_slice`` in each outline: the
global router's overflow and slack from the route step's log, and the wire
of every net and of the syndrome fan-out (the nets in the cone of the
syndrome registers' data inputs) from the route guides.

The first layout placed cells in the 6.48 um gaps between the stacked ring
SRAMs, as in the base, where the gaps are 15.12 um. Global routing left the
capacity short in a band across the gaps. The gcell edges over their
adjusted capacity lay at x = 20 to 60 um and y = 20 to 30 um, the height of
the gaps, in 10 um squares as below (102 of them in the congestion report).

=============  ======  ======  ======  ======
y (um)         x 20    x 30    x 40    x 50
=============  ======  ======  ======  ======
30 to 40       7       2               4
20 to 30       16      19      20      14
10 to 20       10      3
=============  ======  ======  ======  ======

The first column of SRAMs sends its pins east through the gap of the second
column or over it on M6, since the SRAMs close M1 to M4. Cells in the gap
take M2 and M4 there for their own wires and pins. The gaps now take no
cells in global placement (a soft blockage, setting macro_gap_free), so
that they stay a channel; the legalizer may still use them. With that
change, on commit 947f40e, the figures are as below.

=================================  ==================  ==================  ==================
Figure at global routing           Base                Compact, first      Compact, gaps free
=================================  ==================  ==================  ==================
gcell edges over capacity, first   4                   52                  105
the same after the repairs         3                   86                  9
edges short of tracks              0                   0                   0
tightest area                      97%                 114%                105%
die above 100%                     0.0%                0.6%                0.4%
wire length (guides)               272,790 um          292,252 um          269,441 um
syndrome fan-out wire              36,981 um           34,563 um           34,148 um
setup slack after the repairs      +73.8 ps            +33.0 ps            +33.0 ps
hold slack after the repairs       +11.8 ps            +10.7 ps            +10.0 ps
final setup, hold                  +82.4, +8.7 ps      +54.2, +8.5 ps      +47.8, +10.1 ps
=================================  ==================  ==================  ==================

The first route of the gap-free layout went over the adjusted capacity on
more edges, but by one track each, and after the repairs 9 edges remained
against 86, each still with free tracks. The tightest area moved from the
mouth of the second column's gap (52.4, 27.4 um) to just below it (52.4,
23.9 um), and the wire fell by 8%. No edge was short of tracks in any run,
so detailed routing went ahead, and every run routed with 0 violations.

The syndrome fan-out is 8% shorter than in the base, since the XOR fields
keep their density over a shorter core. The whole slice's wire is about
the base's: the XOR fields shrink, and the first column's traffic still
detours round the stacked SRAMs. Setup at global routing is 41 ps below the
base's, and the final setup slack of +47.8 ps is set by the input port path
cw_data[36] into cw_data_q, with 400 ps inside the slice.

The first layout's slack at global routing was read in a session of its own
from the stored guides, which carry no parasitics, and gave +20.2 ps; the
figures above all come from the route step's own report. The placer's
density target stayed at 0.60 (design review, finding R19).
