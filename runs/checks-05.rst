checks-05: fec_stats' tree delayed at its port, and the spread bound after it
=============================================================================

After the spare clusters (run spares-01), fec_stats' registers were the
earliest of the chip at both corners, 40 to 60 ps before the slices'. Its own
tree takes about 195 ps at SS against about 250 ps in a slice, and its clk
pin may not arrive later than its 240 ps split. Two LVT delay buffers at
fec_stats' clock port, inside its own 320 ps limit, bring its registers level
with the slices'. The top's row-end M5 straps of run ir-01 and the revision
cells of run rev-01 came in at the same time, so the top was laid out again.

The figures come from ``make views eco`` and ``make -k sim-checks checks
check-self-test eco-sim-checks`` on the layouts of commit d3bb69d.

=============================  ================  ================  ==============
Figure                         spares-01         checks-05         Limit
=============================  ================  ================  ==============
fec_stats registers, SS / FF   415.4 / 239.9 ps  451.7 / 269.7 ps  595 ps at SS
spread of all registers, SS    96.2 ps           40.7 ps           55.2 ps
spread of all registers, FF    62.7 ps           32.1 ps           17.5 ps
least hold margin at FF        91.7 ps (slice 1) 47.0 ps (stats)   -
flat setup SS, hold FF         +87.4 / +11.3 ps  +87.4 / +5.3 ps   0 ps
hold through ports, FF         +28.7 ps          +8.1 ps           0 ps
=============================  ================  ================  ==============

Both spreads now lie under the first aim of 50 ps, but the bound at FF fell
further than the spread. The bound is M - 0.1 x A, M being the least hold
slack through partition ports timed with ideal clocks. With fec_stats early,
the routed hold repair had put about 50 ps of delay on the paths from
fec_stats to the top, which raised M. Level with the rest, those paths need
less, and M at fec_stats fell from 95.1 to 47.0 ps. The report at FF ends::

    least slack through partition ports with ideal clocks, in ps
    u_slice0   hold 92.5
    u_slice1   hold 92.9
    u_slice2   hold 89.8
    u_slice3   hold 92.0
    u_stats    hold 47.0
    spread limit: 47.0 - 2 x 0.05 x 294.8 = 17.5 ps

The bound therefore follows the hold repair rather than the trees, and
balancing alone cannot meet it. The miss is listed with its figure. Flat
timing with propagated clocks passes through every partition port at both
corners, and the SS bound passes. Raising M would take hold delay beyond
what any path needs on the crossing paths, which was not tried.
