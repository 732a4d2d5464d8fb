grade-04: the second stepping on the grade
===========================================

The metal-only change of specification section 11 was run on the grade's
routed databases by ``make GRADE=1200 eco``: flow/stats_eco.tcl on
fec_stats and flow/top_revision.tcl on the top, the same scripts and patch
as the base's, in build/1200/eco. Its frozen items are compared with the
grade's own final layouts (design review, finding R25).

The first run, on the layouts of commit 4bd587c, wired the patch without
fault but stopped at the routed repair, which a metal-only stepping may not
run: setup missed by 93.2 ps. The patch's new path from the sweep's frame
position into hist2's write data passed a tap, five spare gates of the
region and a hook, all RVT, and ends under the same 663 ps bound as the
increment path::

    u_sweep.frame_position[3]  CLK to QN (SDFHx4)             86.9
    eco_tap_3 (BUFx2, 23.8 fF of wire to the region)           85.0
    spare_region_and4x1_0 (199 ps input slew)                 146.1
    spare_region_ao22x1_0, _and2x2_13, _and3x2_1              165.0
    spare_region_bufx4f_0, 12 loads                            63.3
    eco_hook_write_1 (OR2x2)                                   68.3
    slack against 663 ps                                      -93.2

In the base the same path keeps about 115 ps against its 830 ps bound. The
grade's hooks, taps and spare region are built from the LVT flavour of the
same masters (``eco_vt L`` in flow/fec_stats/grade_1200.tcl, commit
48c18c6), so the patch's gates are as fast as the grade's own. The stepping
was then run again on the closing layout (commit 450f2aa).

=================================  ===============  ===============
Figure                             RVT stock        LVT stock
=================================  ===============  ===============
hist2 write data, before           +24.1 ps         +21.6 ps
hist2 write data, after            -93.2 ps         +26.3 ps
register read data, before         +85.3 ps         +51.2 ps
register read data, after          -34.1 ps         +20.5 ps
worst slack of fec_stats, after    -93.2 ps         +7.8 ps
spares used                        146              146
cells added, moved, resized        0, 0, 0          0, 0, 0
nets routed again                  334              334
=================================  ===============  ===============

The slacks are the stepping script's own, at SS against the 663 ps bound
for hist2's write data. The top's revision cells swapped bits 0 and 1 in
metal (stepping 0x01 to 0x02), so the ID reads 0xDF0C0002.

``make GRADE=1200 equiv-eco`` proved the patched fec_stats and top, both
the netlists synthesized from the patched RTL at 833 ps and the final
netlists, equal to the patched RTL: four eqcheck verdicts EQUIVALENT
(exit 0). The frozen check, the goals and the gate-level runs with the new
ID are the sign-off's, in signoff-07.

Not checked: the second stepping at the compact derivative's outline, which
compact-04 covers, and any stepping at another period.
