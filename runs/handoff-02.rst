handoff-02: shift-mode reference registers behind clock gates held open
========================================================================

After signoff-09, ``make handoff`` stopped at the recovered base's
second-stepping fec_stats: its shift-mode file at SS failed the
plain-session check with no input port path timed. The reference register
that sign-off resolves there, u_trigger.sum_data[45], sits behind
clockgate$_34, a gate that synthesis inserted, whose test enable scan_en is
held at 1 in shift mode. The kit's clock gates pass the clock from CLK to
GCLK under a condition on ENA and SE, and a timing session that reads the
kit's Liberty passes no edge through a gate whose ENA or SE is held at 1.
Sign-off reads copies of the libraries without the condition.

The generator (scripts/handoff_sdc.tcl) now walks each reference
register's clock back to its root through buffers, inverters and clock
gates. Where a gate on the way has ENA or SE held at 1 in the file's mode,
it takes the register of the same clock, behind no such gate, whose late
and early arrivals lie nearest the reference's, names it instead, and moves
each delay by the two registers' difference in arrival, late for setup and
early for hold, so that every port keeps sign-off's budget at that corner.
The file's header names both registers and the differences. The check
(scripts/handoff_sdc_check.tcl) now also fails if any reference register
of a file is not clocked in its session, and its self-test
(tests/cases/handoff_gated_reference.sdc, a budget on the top's scan_in[0]
counted from u_distributor.stage1_data[141] behind u_stage1_gate) is seen
to fail for that reason. Release 1.3's form of the check passed such a file
as long as one other port path was timed.

``make -j4 handoff`` with the scripts of 8c99761 ran in signoff-10's build,
with the parasitics, Liberty copies and reports of its sign-off runs, and
took 18 minutes with an empty HOME. It rebuilt no stage, wrote 90 files, 30
for each product, and every file passed the check. The three self-tests
failed as expected in each product. An earlier trial of the same scripts in
signoff-09's build named the same registers with the same differences.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
func-mode files changed            none (no gate has an enable held at 1)
shift-mode files with a            39 of 45 (15 levels and corners in each
substituted register               product), 52 registers in all
gates behind which sign-off's      20 inserted gates (recovered base), 20
register sat                       root gates and 12 of the tops' load and
                                   stage gates (all products)
largest difference in arrival      7.9 ps late (the base's second-stepping
                                   fec_stats at SS), 17.9 ps early (the
                                   grade's slice at SS)
=================================  ==========================================

The derivative's and the grade's shift-mode files of handoff-01 therefore
named registers behind their root gates too, and passed the check because
other budgets of the same file were timed.

In the plain session the port paths to and from gated registers stay
untimed in shift mode. At SS, the recovered base's fec_stats file times 60
input and 9 output paths of the setup check, against 351 and 108 in func
mode. The session reads no parasitics, since it judges the file and not the
timing, and its hold figures are not sign-off's.
