grade-01: first synthesis and placement of the 1.2 GHz grade
=============================================================

The grade was synthesized at 833 ps with RVT and LVT cells
(``make GRADE=1200 synth``, commit 9885990) and placed in the base's
floorplan with the base's placement settings (``make GRADE=1200 place``).
The question was how far the base's structure falls short at 833 ps, and
whether the grade needs SLVT cells, a new floorplan or retiming.

Synthesis met 833 ps at every level by the synthesizer's layout estimate,
with 1 to 4 ps to spare, and took LVT cells only where a path needed them.
Its counts against the base's synthesis at 1.0 GHz are below.

==========  ============  ============  =====  ==============  ==========
Level       Cells, base   Cells, grade  LVT    LVT flip-flops  Registers
==========  ============  ============  =====  ==============  ==========
fec_slice   37,472        38,244        12.0%  165             5,762
fec_stats   8,582         8,540         7.1%   28              1,907
dunite_fec  5,887         5,899         0.3%   0               2,661
==========  ============  ============  =====  ==============  ==========

The synthesizer's latest paths were a slice's reader into the syndrome
registers (u_reader.sym_data to u_decoder.u_syndrome.syndrome), fec_stats'
corrected-count adder into u_update0.write_data, and the top's register
block into the discard counter.

Placement repaired what was left at the slow corner. At the first
iteration of the repair after global placement the slice had three
endpoints at -17.5 ps (u_slots.older), and sizing alone, 3,977 cells of
which most were Vt swaps, took it to +45.1 ps. fec_stats ended placement
at +54.6 ps and the top at +80.4 ps. No level needed SLVT, and the
floorplan, macro places and utilization stayed the base's.

The first routed layout (``make GRADE=1200 views``, commit 9885990)
closed every level at 833 ps in the flow's own figures: the slice at
+18.6 ps setup and +13.5 ps hold, fec_stats at +15.3 and +8.5 ps, the top
at +6.9 and +6.4 ps. Its paths are read by cause for the closing layout
in grade-02.

At global routing (``make GRADE=1200 route-judge-LEVEL``, on the layouts of
commit 48c18c6), the slice left 4 gcell edges over their adjusted capacity
after the first route and none after repair, with its guides carrying
279,242 um of wire, 35,428 um of it in the syndrome fan-out. fec_stats left
3 and then 1, with free tracks. The slack at global routing was +23.1 ps in
the slice and +18.5 ps in fec_stats, so detailed routing was started.

The worst paths and the Vt mix of each stage of the closing layout are
given in grade-02.

Not checked here: sign-off's own timing, which signoff-07 reports, and
shift mode, which the flow did not time in this first layout.
