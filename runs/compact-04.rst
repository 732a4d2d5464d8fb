compact-04: the second stepping on the derivative
==================================================

The second stepping of specification section 11 was made on the compact
derivative's routed databases by the base's own scripts, unchanged in their
logic: flow/stats_eco.tcl on fec_stats and flow/top_revision.tcl on the top
(``make OUTLINE=compact eco``, commit 93b0f44). Both find their hooks, taps,
spare region, revision ties and the records of chain and clock leaf by
query, so the derivative's other coordinates needed no setting. The
sign-off configurations fec_stats_compact_eco and dunite_fec_compact_eco
hold ports, pins, pin order, outline, clock tree, placement and base layers
frozen against the derivative's base layouts, with the 16 spare flip-flops
that become hist2's overflow flags excepted from the clock tree, as in the
base.

The figures are compared with the base's second stepping below (run
eco-02 for the base; the derivative's trial runs of compact-03). The hist2
increment path is given against its 830 ps bound before and after the
change, in the router's extraction.

================================  ====================  ====================
Figure                            Base                  Compact derivative
================================  ====================  ====================
spares used by the patch          146                   146
cells added, moved, resized       0, 0, 0               0, 0, 0
cells removed                     0                     0
nets routed again in fec_stats    626                   335
top: revision nets moved          bits 0 and 1          bits 0 and 1
frozen checks                     pass                  pass (8 of 8 items)
goals (added, moved, sum)         0, 0, 0               0, 0, 0
equivalence with patched RTL      pass                  pass
ID in the gate-level runs         0xDF0C0002            0xDF0C0002
fec_stats setup, hold slack       +67.5, +9.9 ps        +55.1, +10.8 ps
hist2 increment path, SS          +124.0, +115.0 ps     +94.4, +89.6 ps
================================  ====================  ====================

The patch routed 335 nets again against 626 in the base, with the same
spares and connections; why fewer neighbours had to move was not examined.
The routed repair found nothing to mend in either level, as a metal-only
stepping requires, and the top's revision change routed with no violation.
The derivative's fec_stats of the second stepping stays open on its mutant
draw like the base's, 25 of 30, with the same survivors. The closing run,
signoff-06, rebuilt both layouts and signed them off in full.
