eco-04: scan-enable nets of the flags in the derivative's second stepping
=========================================================================

In run signoff-12 the derivative's second-stepping fec_stats failed
electrical with 30 pins over the slew limit at SS, worst
scan_en_tree_0_811615/A at 0.425 ns against 0.32 ns. The fault was first
reproduced on the layouts of that run, unchanged, with::

    make OUTLINE=compact GRADE=1000 eco-source
    signoff run signoff/fec_stats_compact_eco.toml --only electrical -j 4 --out build/so-electrical-before

which gave the same 30 pins and the same worst pin. flow/stats_eco.tcl
joined every flag's SE pin to the enable net with the fewest loads among
those of the registers on the flags' clock leaf. In the derivative that is
scan_en_tree_0_641599 (13 loads), driven by a BUFx2 over 63 um of trunk to
five tree buffers, and all 16 flags went to it. Every pin over the limit
lies on that net, the five buffers' inputs included. The router's timer
gives a net held constant by case analysis no transition, so neither the
base's repair nor the stage saw that the net already stood at 220 ps in the
base.

The stage now estimates each candidate net's slew with the flag on it and
keeps within 85% of the limit (specification, section 11.3). The new stage
was run on the derivative with::

    make OUTLINE=compact GRADE=1000 stage_threads=4 build/compact/eco/fec_stats/views.done build/compact/eco/fec_stats/final.gds
    signoff run signoff/fec_stats_compact_eco.toml --only electrical -j 4 --out build/so-electrical-after
    signoff run signoff/fec_stats_compact_eco.toml --only timing,frozen,goals -j 4 --out build/so-timing-after
    make OUTLINE=compact GRADE=1000 build/compact/eco/fec_stats/scan_shift_final.pass

Slack before the change was taken with ``--only slack`` on the layout of
run signoff-12. The sign-off's figures are compared below, the slews at SS
and the slacks over every mode and corner.

=======================================  ==================  ==================
Figure                                   signoff-12 layout   eco-04
=======================================  ==================  ==================
flags on scan_en_tree_0_641599           16                  4
flags on scan_en_tree_0_761611           0                   8
flags on scan_en_tree_1_41667            0                   4
pins over the slew limit                 30                  0
worst slew on the flags' nets            425.3 ps            270.2 ps
worst slew of the level                  425.3 ps            282.6 ps
setup slack                              +34.9 ps            +34.3 ps
hold slack                               +1.7 ps             +5.6 ps
cells added, moved                       0, 0                0, 0
=======================================  ==================  ==================

The level's worst slew after the change is on
u_ring_stop.read_data_hold[24]/SE, on scan_en_tree_1_61669, which the flags
do not touch and which reads 282.5 ps in the layout of signoff-12 too.
electrical still fails on its pending row alone, which no longer matches a
failing item. frozen, goals and every timing check but that row pass, and
the scan shift of the final netlist passes with its self-test.

The estimate was compared with the routed slew on the nets that the flags
take in each product. The figures below are the router's timer at SS with
scan_en's case analysis lifted, on each layout's own extraction. The base's
and the grade's layouts are those in build/ and build/1200 before this
change, the base's from before its current re-layout, and their routed
figures are those of the second steppings already built on them with the
old rule. The new rule puts their flags on exactly the same nets, flag by
flag.

=======  ======================  =====  ========  ========  ========
Product  Net                     Flags  Base      Estimate  Routed
=======  ======================  =====  ========  ========  ========
base     scan_en_tree_0_83656    9      123.0 ps  220 ps    231.8 ps
base     scan_en_tree_0_66639    6      146.6 ps  237 ps    260.7 ps
base     scan_en_tree_0_82655    1      134.1 ps  142 ps    144.4 ps
grade    scan_en_tree_0_100957   7      185.9 ps  265 ps    272.6 ps
grade    scan_en_tree_0_70927    5      130.6 ps  165 ps    164.7 ps
grade    scan_en_tree_0_33890    4      131.5 ps  159 ps    170.3 ps
compact  scan_en_tree_0_641599   4      220.3 ps  268 ps    280.4 ps
compact  scan_en_tree_0_761611   8      97.8 ps   123 ps    127.5 ps
compact  scan_en_tree_1_41667    4      98.1 ps   110 ps    118.0 ps
=======  ======================  =====  ========  ========  ========

The stage itself, with its routing, was run on those layouts of the base
and the grade. The grade's ran with
``make OUTLINE=base GRADE=1200 stage_threads=4 build/1200/eco/fec_stats/route.odb``.
The base's netlist has been synthesized again since, so make would lay the
base out anew, and its stage was started by hand with the settings that the
recipe revision_stage gives it, at 4 threads.

The base's new layout from that re-layout went through the stage's
selection alone, in a copy of the stage that stops before routing. Its flags take the nets that the old rule gives there,
scan_en_tree_0_92693, scan_en_tree_0_95696 and scan_en_tree_0_94695, with
the same loads.

The Makefile runs this stage with 8 threads, and these runs used 4, so
their routes differ from those of a closing run. The stage's own figures
in the derivative were +80.8 ps on the hist2 write data, +103.0 ps on the
read data and +72.1 ps worst, against +79.5, +125.5 and +59.7 ps in
signoff-12. In the same copy of the stage on the derivative, a budget of
37% of the limit sent flags beyond the leaf to scan_en_tree_0_781613, and
budgets of 34% and 0 stopped the stage with its error that no net keeps
the budget. The whole sign-off, the equivalence proof, the gate-level runs
and DRC were not run on the new layout. In the derivative's base, five
tree nets are driven by a BUFx2, BUFx3 or BUFx4 over 60 um of wire or more,
and the worst of them, scan_en_tree_1_61669, stands 37 ps from the limit.
