spares-01: spare clusters at every level, and the top's tree after them
=======================================================================

Every level now carries spare clusters (specification, section 12), placed
by the ``spares`` step between the scan swap and global placement. The first
tries showed three faults, each mended before the figures below.

* A grid over every row gave the top 80 clusters, 15% of its cells, since
  the top's logic fills only its west strip, bands and a few channels. The
  grid now takes only squares that hold a register in a trial placement,
  which the step undoes at once: 19 clusters.
* Repair gave every tied pin a tie cell of its own, 1,560 spare cells in a
  slice instead of 572, and the slice lost 31 ps of setup. The tie nets are
  now kept as they are.
* A cluster did not fit in the top's east band, which is 5 um wide, and
  took the channel beside fec_stats, 36 um from the east port registers.
  Each cell now takes the free site nearest the point, so a cluster spreads
  over several rows of a band.

With the clusters in, the top's tree builder gave fec_stats' clk pin
263.0 ps at SS (derated), over its 240 ps split, because it balances the
pin like a register. The routed repair now moves such a pin up its branch
to the nearest buffer input that leaves the split a step of margin
(202.3 ps), and the balance rounds then add one delay buffer. The delay
step was 28 ps and a buffer ahead of a slice pin adds 31 to 33 ps, which
pushed slices 2 and 3 to 243 ps; the step is now 33 ps. The insertion-delay
check took its spread limit from the least ideal-clock margin through
partition ports of any clock, which a ring_clk reset path into slice 1 now
set (70.0 ps at FF). The spread is that of clk, so only clk paths count.

The figures come from the layout flow and the project's checks on commit
f6f125a (``make views``, ``make sim-checks checks check-self-test``); the
1.0 column is run signoff-04's build.

=============================  ================  ================  ==============
Figure                         1.0               with spares       Limit
=============================  ================  ================  ==============
slice setup / hold, final      +68.8 / +9.3 ps   +82.4 / +8.7 ps   0 ps
fec_stats setup / hold         +125.0 / +8.2 ps  +117.7 / +8.6 ps  0 ps
top setup / hold               +34.0 / +14.5 ps  +109.6 / +13.0   0 ps
flat setup SS, hold FF         +68.6 / +11.3 ps  +87.4 / +11.3 ps  0 ps
partition clk pins, SS         201.2 to 232.2    208.6 to 233.1    240 ps
spread of all registers, SS    72.7 ps           96.2 ps           138.7 ps
spread of all registers, FF    45.2 ps           62.7 ps           61.4 ps
idle power ratio               1.7%              1.7%              15%
=============================  ================  ================  ==============

The spread at FF misses its limit by 1.3 ps. fec_stats' registers are the
earliest (239.9 ps) and the east port registers beside fec_stats the latest
(302.6 ps). Two further changes were tried and taken back:

* A late top subtree skipping its parent buffer where that brings it nearer
  the mean. No subtree qualified, because a buffer is worth 25 to 30 ps and
  the east registers stand 10 to 15 ps over the mean.
* fec_stats' pin moved to the nearby clock buffer output that arrives latest
  within the split (230.6 ps derated). The spread fell to 57.7 ps at FF, but
  the routed hold repair then needed less delay on the paths from fec_stats
  to the top, whose ideal-clock margin fell from 95.1 to 70.9 ps, and the
  limit with it to 40.8 ps.

The bound therefore follows the hold repair, and a few ps of spread cannot
be bought by moving one pin. The miss is listed with its figure. The reach of
the top's clusters is 41.4 um for one register beside fec_stats, and 34 of
2,608 lie between 25 and 29 um, since the final placement differs from the
trial one.
