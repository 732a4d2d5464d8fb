eco-02: the second stepping of fec_stats in metal only
=======================================================

eco-02 rebuilt the base layout of fec_stats with ``make views-fec_stats`` and
its second stepping with ``make build/eco/fec_stats/views.done
build/eco/fec_stats/final.gds``, on the commits of the change from 7dd4ff0
to b8b1e7c, on top of 893e4b3. The netlist of the patched RTL was taken
from the build of 893e4b3, since its sources and settings are unchanged. A
second build from the last commit gave the same DEF and netlist files, byte
for byte, at both levels. The base now carries 64 hooks, 85 taps and a spare
region of 186 cells and 37 tie cells. The ECO stage took 6 s, and the base
layout from floorplan to views about 40 s.

The patch is the same logic as in eco-01, built by query, with two changes.
Its 16 read gates are NOR2x2 in place of NOR2x1, and the two buffers of the
read select are gone, because all 16 read gates stand together in the
region. The region was stocked from the patch run in a counting mode, and
the ECO took its spares as below.

=====================  =====  =====  =====
Master                 Patch  Stock  Used
=====================  =====  =====  =====
NAND2x1_ASAP7_75t_R    24     30     24
AND2x2_ASAP7_75t_R     19     24     19
AOI21x1_ASAP7_75t_R    16     20     16
NOR2x2_ASAP7_75t_R     16     20     16
SDFHx1_ASAP7_75t_R     16     16     16
OR4x1_ASAP7_75t_R      12     15     12
NOR2x1_ASAP7_75t_R     9      12     9
AO21x1_ASAP7_75t_R     8      10     8
INVx1_ASAP7_75t_R      7      9      7
AND4x1_ASAP7_75t_R     6      8      6
BUFx4f_ASAP7_75t_R     4      5      4
NOR3x1_ASAP7_75t_R     2      3      2
other seven masters    7      14     7
total                  146    186    146
=====================  =====  =====  =====

The other seven masters are AND3x1, AND3x2, AO22x1, INVx2, NAND2x2, OR2x2
and OR3x1, one each in the patch and two in stock. The ECO stage
reported::

    before: hist2 write data 121.9 ps, read data 139.3 ps, worst 102.4 ps
    patch: 146 spares used, 0 cells added, 0 moved, 0 resized or changed, 0 removed
    patch: 333 nets routed again
    [INFO DRT-9905] check_wiring: 0 faults.
    after: hist2 write data 95.1 ps, read data 123.4 ps, worst 95.1 ps

The detailed route ended with 0 violations. The flags joined
clknet_leaf_21__02164_ (31 sinks in the base, 3.9 um from the region) and
chain 3 after u_update2.write_data[30], as the base layout recorded them.
Chain 3 grew from 167 to 183 flip-flops. The second stepping's routed repair
ran in its metal-only mode and found nothing to mend (0 limit violations,
setup +95.1 ps, hold +12.5 ps), and its final step placed no fill.

Approaches
----------

The first approach took every signal of the patch straight from its
register, as eco-01 did, with the patch's gates in the region. It wired the
change with no cell added or moved, but the routed repair refused both
layouts it made. With NOR2x1 read gates, three read hooks saw slews of 342
to 394 ps against the limit of 320 ps at SS. With NOR2x2 read gates, on a
base whose address registers lay 50 um from the region, 20 pins broke the
slew limit, such as::

    Pin u_ring_stop.core_address[1]$_DFFE_PP_/SI ^ (corner slow)   Slack -36.60 (VIOLATED)

A query of both layouts found the net of u_ring_stop.core_address[0] with
12 pins, 7.6 um of wire and a slew of 131.1 ps in the base, and with 13
pins, 75.7 um and 356.5 ps after the change.

The same layout lost 64 ps on the base's own increment path (88.7 to
24.4 ps), because the patch's wire gave u_update2.read_word[0] 11.0 fF of
load and a clock-to-output of 168 ps, where the same register takes 119 ps
on the new base's worst path. A metal-only change cannot mend either,
since both need a buffer near the register.

The second approach, which stands, gives every signal that the patch reads a
tap in the base, a BUFx2 with its output open that global placement puts
beside the signal's net. Repair in the base may buffer the tap, and the ECO
finds it through buffers and inverter pairs. The ECO then adds no load to a
net of the base's logic, only the flags to the clock leaf, the scan enable
nets and chain 3. The slowest new path runs from u_bit_counts.taken[2]
through its tap and the carry logic to hook eco_hook_write_0. No third
approach was needed.

Base and second stepping
------------------------

Sign-off ran with ``--only slack`` on the base layout of 893e4b3, which has
no hooks, and with ``--only slack, electrical, placement, structure,
routing, equiv, rtl, clocks, crossings`` on the new base, all of which
passed. On the new base the worst write data
path holds its hook's OR2x2 at 40.6 ps (the flow's extraction), and still
reads 3.2 ps more slack than the base without hooks, whose placement
differs. The figures below are those of sign-off at SS, and hold at FF. The
increment path is held to 830 ps by the constraints, and its slack is given
against that bound.

=================================  ==========  ==========  ==========
Figure                             Base, no    Base        Second
                                   hooks                   stepping
=================================  ==========  ==========  ==========
Increment path setup               +126.2 ps   +129.4 ps   +109.2 ps
Ring read data 15:0 setup          +166.7 ps   +151.9 ps   +136.7 ps
Worst setup, fec_stats             +112.8 ps   +108.8 ps   +105.0 ps
Worst hold, fec_stats              +7.5 ps     +9.7 ps     +10.4 ps
Cells, final summary               10,309      10,792      10,792
=================================  ==========  ==========  ==========

The second stepping's configuration ran with ``--only frozen, equiv, rtl,
slack, routing, goals``, then ``electrical, placement, structure, clocks,
crossings, antenna`` and ``drc, lvs``. Every check passed but goals::

    PASS  frozen       8 of 8 items passed, 48 s
            note: clock_tree: frozen.except allows 16 changes
    PASS  routing      6 of 6 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  rtl          6 of 6 items passed, 81 s
    PASS  slack        36 of 36 items passed, 83 s
    ERROR goals        3 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2
    PASS  drc          3 of 3 items passed, 217 s
            note: the deck ran on 36 of the die's 112 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 24 s
    N/A   antenna      the kit has no antenna rules
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=580

The three goals of the change passed (cells_added 0, cells_moved 0, and 0
added or moved against 300). The fourth goal is the limits file's die area,
whose figure comes from the placement check that this run left out. A run
of ``--only frozen, equiv, rtl, slack, routing, placement, goals`` on the
last commit passed all seven checks, goals with 4 of 4 items. Sign-off
counts 580 nets rerouted, against the 333 whose wires the script removed,
and the difference was not traced.

After the change, 18 of the region's 37 tie cells and all 64 hook tie cells
drive no load. The frozen check counts them as kept, with no cell removed.

Equivalence
-----------

``make equiv-eco`` first gave the final netlist, with the flags under their
spare names, to the equivalence checker, which ended without an answer
after 1,100 s::

    hints: ladder: budget-exhausted: 16 compare points are not decided: _2887_[0]@1, ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The 16 points are the golden's flags. The checker paired none of them with
a register of the netlist, most likely because they carry other names and
no short run sets them, which was not traced further. Renaming the
flags in the layout is no way out, because a scratch frozen check with one
flag renamed counted one cell removed and one added. The equivalence rule of
the second stepping therefore proves a copy of the final netlist in which
scripts/name_flags gives the 16 flags the names that synthesis gave the
patched RTL's registers, after the ECO's record of the spares used. That
copy was proved equal to the patched RTL (EQUIVALENT, exit 0), and the
reference netlist too. ``make equiv-final-fec_stats`` proved the new base's
final netlist equal to the base RTL, with the hooks and taps in it.

Checks of the script
--------------------

The ECO script's own check that no cell was added, moved, resized or removed
was seen to fail once, on a copy of the script that adds one buffer::

    patch: 146 spares used, 1 cells added, 0 moved, 0 resized or changed, 0 removed
    Error: stats_eco.tcl, 385 the change is not metal only

Picture and open items
----------------------

The picture of the changed region (doc/images/fec_stats_eco.png, drawn by
``make picture-eco``) shows the rows from the spare region to the farthest
hook, with the used spares, the hooks and the taps highlighted.

.. image:: ../doc/images/fec_stats_eco.png

Not run here: the whole sign-off runs of either configuration, and with them
the bench, gate-level runs, coverage, mutants, power and IR drop of both
steppings, the top of either stepping, and the project's scan shift,
four-state, flat timing and floorplan scripts on the new layouts. Those
scripts do not yet tell the spare flip-flops apart. In the second stepping
the 16 flags keep their spare names (spare_region_flop_*) but are clocked
and on chain 3, so a rule that sets spare flip-flops aside by name alone
would miss them.
