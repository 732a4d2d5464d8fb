rev-01: the revision field of the top
=====================================

rev-01 built the revision field on commits 096776d to 1568bf3. It started
from the release 1.0 layouts of every level, resynthesized all three levels,
laid out every level again with ``make build/dunite_fec/final.odb``, then ran
``make eco``, the project's scan shift and four-state checks of both
revisions, the equivalence proofs of the second stepping's top, and the
sign-off groups frozen, equiv and rtl of that top. The partitions' netlists
and final DEFs came out byte for byte as in release 1.0. Each run was
limited to four cores.

Synthesis keeps each revision cell whole, and its ties drive the read logic
of ID. The lines below are from the base top's netlist, where bit 1 is 0
(tie-low on the value net). The complement passes an inverter, and both
enter the AO331 whose output, through one AO32, is the D input of
u_registers.core_rdata[1]::

    TIELOx1_ASAP7_75t_R \u_registers.g_revision[1].u_cell.u_tie_low  (.L(\u_registers.revision_value[1] ));
    TIEHIx1_ASAP7_75t_R \u_registers.g_revision[1].u_cell.u_tie_high  (.H(\u_registers.revision_complement[1] ));
    INVx1_ASAP7_75t_R _08759_ (.Y(_05567_), .A(\u_registers.revision_complement[1] ));
    AO331x1_ASAP7_75t_R _08762_ (.Y(_05570_), ... .B2(_05567_), .B3(\u_registers.revision_value[1] ), .C(_05569_));
    AO32x1_ASAP7_75t_R _08763_ (.Y(_05571_), .A1(_05570_), ...);
    DFFHQNx1_ASAP7_75t_R \u_registers.core_rdata[1]$_DFFE_PP_  (.QN(_02075_), .CLK(clk), .D(_05571_));

The patched RTL, synthesized again for the second stepping, differs from the
base netlist in four lines, the tie connections of bits 0 and 1 and nothing
else. A trial synthesis that rebuilds plain cells, with neither the kept
hierarchy nor the kept nets, left one tie cell in the whole top and no
revision cell, so ID became a constant. The same trial with the kept
hierarchy alone kept all 16 ties. Under the project's own settings the ties
stayed even without the keeps.

The revision stage reported::

    stepping 0x01 to 0x02, bits 0, 1 moved
    rule violations: 0

The figures of the two tops are compared below. Setup and hold are the
flow's own figures at SS and FF. The release 1.0 top is given for the change
that the revision cells brought to the base.

=============================  ===============  ============  ==============
Figure                         Release 1.0 top  Base top      Second stepping
=============================  ===============  ============  ==============
ID                             0xDF0C0001       0xDF0C0001    0xDF0C0002
synthesized cells              5,846            5,892         5,892
placed cells, fill aside       14,850           15,132        15,132
setup slack                    +34.0 ps         +33.0 ps      +33.0 ps
hold slack                     +14.5 ps         +13.8 ps      +13.8 ps
router violations              0                0             0
=============================  ===============  ============  ==============

The second stepping's DEF has the base's COMPONENTS and SPECIALNETS sections
unchanged, and 4 of its 15,900 nets differ from the base's, the value and
complement nets of bits 0 and 1. Sign-off's frozen check against the base
top's final DEF (run in build/so-eco-top) passed on ports, pins, pin order,
outline, clock tree, placement and base layers, with cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 4. equiv
against the resynthesized patched top and rtl against the patched RTL
passed, each on 2,661 registers and 79 outputs with scan_en at 0. The four
new goals passed in a run of frozen and goals (build/so-eco-goals), whose two
other goals failed for want of the bench and placement figures, which that
run left out.

The four-state reset run of the second stepping's top first failed on its RTL,
which read 0xDF0C0002 where the script expected the base's 0xDF0C0001. With
the expected word set for each revision, the RTL and final netlist of both
tops passed, as did the scan shift runs and every self-test. The layout
stage's own checks were each seen to fail: it stopped on the 1.0 top (no
revision tie), on the second stepping's database taken as the base (stepping
0x02, not 0x01) and on a copy of the base with one tie's dont_touch cleared.
The floorplan stopped on the folded netlist of the trial synthesis (0 ties
found, not 16).

The project's own proofs of the second stepping's top (the equiv-synth and
equiv-final targets of eco/dunite_fec) proved the resynthesized netlist and
the stage's final netlist equal to the patched RTL, both in 9 s. The base
top's final netlist, put in place of the latter, was found unequal.

The second stepping's testbench fails as it stands. Sign-off's design and
bench groups on the second stepping's configuration (build/so-eco-bench)
passed design and failed 4 of 13 bench items, the runs workload, idle, ring
and resets, each on the first ID read, which gave 0xDF0C0002 where the testbench patch
still expects 0xDF0C0001. The base configuration's design and bench groups
passed every item (build/so-rev). On the base configuration coverage gave
99.42% of lines and 99.82% of branches (build/so-rev-cov), and mutants 30 of
30 and 17 of 20 in control logic, none drawn in the revision field
(build/so-rev-mut), the figures of signoff-04. The early checks of the base
top's synthesized netlist passed (build/so-rev-early).

The base top has 282 more placed cells than release 1.0, 237 of them
buffers, and 1.0 ps less setup slack in the flow. Synthesis added 46 cells,
and the rest follow from a placement of a different netlist. The lock check
was not applicable in the worktree. The whole sign-off of either revision
and the gate-level runs of the testbench were not run.
