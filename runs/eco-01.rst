eco-01: the functional ECO of fec_stats
=======================================

eco-01 built the second stepping with ``make eco`` on commit b838b8a, and
again on the merge of main (1d61ffa and the configuration change after it),
whose base fec_stats is the same layout. The changed fec_stats came out bit
for bit the same both times and from an empty build/eco. It
applied the RTL patch to a copy of the sources, synthesized the patched
fec_stats as the reference netlist, and ran flow/stats_eco.tcl on the routed
base database of fec_stats, then the base flow's routed repair, final step,
views and GDS. The top of the second stepping is the base top's layout with
the changed fec_stats views and GDS merged in. The ECO stage took 10 s, and
the whole second stepping about a minute.

The change was built by hand by query. Copying the resynthesized cones was
ruled out, because the cones of hist2's write data and of the read data
reach the accumulators and the whole register read multiplexer, several
hundred cells each. The patch forms the carry out of hist2's sum again from
the word and increment registers, since synthesis merged the adder into the
load multiplexer and its bit 47 arrives late (831 ps at SS). It forces each
of the 48 write data bits to 1 behind an OR gate while a sum is loaded, adds
the 16 flags with their set and reset logic, and ORs them into bits 15:0 of
the read data under the exact condition that selects address 0x000F. The
stage reported::

    before: hist2 write data 125.5 ps, read data 158.7 ps, worst 125.0 ps
    [WARNING DPL-9537] On the routed layout 96 cell(s) moved over 12 rows,
    overflow_flags[11]$_SDFFE_PP0P_ by 11.1 um, since no place was free nearer.
    patch: 212 cells added, 0 base cells moved
    patch: 364 nets routed again
    after: hist2 write data 30.7 ps, read data 98.5 ps, worst 30.7 ps

The flags joined clknet_leaf_0__02164_, the leaf that clocks 13 of hist2's
write data registers, and chain 2 after u_update2.read_word[14], as the base
layout recorded them. Chain 2 grew from 166 to 182 flip-flops. The routed
repair found nothing to mend, and the detailed route ended with 0
violations.

The first attempt forced the write data from bit 47 of the existing D pin
and missed the increment path by 57 ps, which is why the carry out is now
formed from the registers. A second attempt took the strip in front of
hist2's pins for the patch, as the specification's provision intends. Its
partial blockage is taken as full by legalization and by sign-off's
placement check (105 cells not placed in rows with it restored), and
without it the floorplan check finds three strips for four SRAMs. The strip
therefore stays as the base has it, and the patch takes the free sites
beside u_update2.

The figures before and after are compared below. The increment path is
held to 830 ps by the constraints, the reserve of 170 ps that the
specification keeps for this change, and its slack is given against that
bound.

=================================  ==========  ==========  ======================
Figure                             Base        Second      Source
                                               stepping
=================================  ==========  ==========  ======================
Cells added, moved, removed        -           212, 0, 0   sign-off frozen
Increment path setup, SS           +132.1 ps   +41.3 ps    sign-off slack
Worst setup, fec_stats, SS         +116.4 ps   +41.3 ps    sign-off slack
Worst hold, fec_stats, FF          +7.7 ps     +11.0 ps    sign-off slack
Clock skew, port skew              10.7, 7.8   17.7, 13.4  sign-off clocks (ps)
Worst setup, top, SS               +100.3 ps   +100.3 ps   sign-off slack
Worst hold, top, FF                +13.5 ps    +13.5 ps    sign-off slack
Flat setup, functional, SS         +68.6 ps    +68.6 ps    flat timing script
Flat setup, shift mode, SS         +198.3 ps   +166.8 ps   flat timing script
Flat hold, FF                      +11.3 ps    +11.3 ps    flat timing script
Insertion delay, SS, max           493.0 ps    493.0 ps    insertion delay script
Idle to workload power             1.7%        1.7%        idle power script
=================================  ==========  ==========  ======================

The base figures of fec_stats are those of signoff-03, but for the
increment path, which came from a ``--only slack`` run on the same base
layout. Those of the top came from a ``--only slack`` run on the base top
of the merge, and the flat figures of both steppings from the project's
scripts on the merge.

The sign-off command ran on fec_stats_eco with ``--only design, equiv, rtl,
frozen, placement, routing, slack, drc, lvs, goals, electrical, clocks,
structure, crossings, antenna`` and passed every check that it ran::

    PASS  frozen       6 of 6 items passed, 30 s
            note: clock_tree: frozen.except allows 16 changes
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  rtl          6 of 6 items passed, 139 s
    PASS  drc          3 of 3 items passed, 355 s
            note: the deck ran on 36 of the die's 112 windows; --seed draws others
            note: 12765 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 46 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=0.04129 hold_slack_ns=0.011046 eco_cells_added_moved=212

The top, dunite_fec_eco, passed design, placement, macros and slack, and its
worst paths are the base top's own (sum_data outputs). The changed
fec_stats view asks 11.6 ps more setup at rst_n than the base view. Inside
fec_stats that path ends at the root clock gate's enable, whose net carries
8.2 fF against 6.7 fF in the base although the patch does not connect to
it. Wires laid or moved beside it by the router are the likely cause, which
was not traced further. On the top before the merge this path was the
worst, at +92.2 ps against +103.8 ps in the base.

The equivalence checker proved the changed netlist equal to the patched RTL,
and the reference netlist too. The same netlist against the base RTL was
found not equivalent, with the 16 flags as registers without a partner. The
scan shift script passed through all 12 chains of fec_stats (1,923
flip-flops) and all 84 of the top (27,632). With the base chain list it
failed on chain 2, whose output fitted a chain of 182. The four-state runs,
the flat timing, insertion delay, idle power, SLVT share and floorplan
scripts passed on the second stepping.

A ``--only bench,gatesim`` run of fec_stats_eco on the merge passed both
(12 and 16 items), with the base testbench, since the second stepping's own
testbench patch was not there yet. Those runs show that the patched RTL and
the changed netlist keep the base behaviour, and nothing of the saturation
itself, which no base test reaches.

Not run here: the whole sign-off runs of both configurations, and with them
coverage, mutants, power and IR drop of the second stepping, and the DRC and
LVS of its top. The second stepping's sources carry the base testbench
until its patch lands, and its sign-off targets refuse to run until then. The levels check of the top needs a whole passing run of
fec_stats_eco. The top's configuration has no [frozen] table, because its
layout is the base top's own file, which sign-off will not compare with
itself.
