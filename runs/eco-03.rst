eco-03: the second stepping on the recovered base, before closing
=================================================================

The metal-only change of specification section 11 was run on the recovered
base's routed databases with ``make eco`` before the layout was closed, as
design review R28 asks, since the power stage and the new trees change the
slack that the change spends. flow/stats_eco.tcl and the top's revision
stage are unchanged. The flags join the clock leaf that the provision
records, clknet_leaf_20__02164_ behind fec_stats' root gate, and the
provision now fails if that leaf hangs from a gate that synthesis inserted.

The first trial ended in the metal-only stage's routed check with -6.3 ps of
setup in fec_stats. The change itself met its bound, but its 334 rerouted
nets took 17 ps from a path near the region, where the routed repair and
the power stage had kept only their margin of 5 ps. fec_stats' routed repair
and power stage now keep 30 ps of setup slack (eco_setup_margin in
flow/fec_stats/power.tcl), and the second trial passed. The figures below
are the stage's own (slack of the hist2 increment path against its bound of
830 ps, and the worst setup slack of the level, at SS).

=================================  ==============  ==============  ==============
Figure                             release 1.3     first trial     second trial
=================================  ==============  ==============  ==============
hist2 write data, before           +124.0 ps       +19.2 ps        +129.6 ps
hist2 write data, with the change  +115.0 ps       +24.7 ps        +84.4 ps
hist2 read data, with the change   -               +62.3 ps        +151.1 ps
worst setup, before                -               +10.8 ps        +27.0 ps
worst setup, with the change       -               -6.3 ps         +11.8 ps
spares used                        146             146             146
cells added, moved, resized        0, 0, 0         0, 0, 0         0, 0, 0
=================================  ==============  ==============  ==============

The increment path's slack before the change follows the layout (19 to
130 ps over the layouts of this release), since its cone is reserved from
the power stage but not from the routed repair, which in the second trial
upsized it towards the 30 ps margin. The change costs 45 ps on it in the
second trial against 9 ps in release 1.3, and keeps positive slack against
the reduced bound. The second stepping's sign-off, with its frozen check,
goals and gate-level runs (ID 0xDF0C0002), is in the closing run.
