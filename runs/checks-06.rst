checks-06: the grade's scan-shift and four-state checks on signoff-07's layouts
================================================================================

In signoff-07 the scan-shift and four-state checks of the grade stopped
before simulating: ``no model for TIELOx1_ASAP7_75t_L``. Repair had given
the grade tie cells of the LVT flavour, and the checks renamed the kit's
RVT models into other flavours but not the project's own models of the tie
and clock-gate cells (rtl/models). Each self-test then reported a miss on
its broken netlist, since nothing ran. The scripts now give the project's
own RVT models the other flavours too (commit e1d26a2).

``make GRADE=1200 -k -j 3 sim-checks eco-sim-checks`` then ran in
signoff-07's checkout, pulled to e1d26a2, and its build folder, with no
layout rebuilt, since only the check script had changed.

================================  ========================================
Check                             Result
================================  ========================================
scan shift, five levels           pass: every chain of fec_slice, fec_stats,
                                  dunite_fec and both second-stepping
                                  levels shifts exactly
scan shift self-tests             pass: the check failed on a bypassed
                                  flop in a chain and on each of 3 spare
                                  cases at every level
four-state reset, RTL and final   pass at all five levels
four-state self-tests             pass: the check failed once rst_n was
                                  cut at each level
================================  ========================================

The base's and the derivative's runs of the same checks passed in
signoff-07 itself, since their layouts hold no LVT tie cell.
