power-04: post-route power stage and the trial sign-offs
========================================================

The breakdown (power-01) gave repair cells 0.29 mW of a slice's standard
cells, 0.11 mW of fec_stats' and 0.92 mW of the top's own, most of them
hold buffers and the routed repair's rebuffering. The post-route power stage
(specification, section 15.8; flow/eco.tcl, setting power_recovery in
flow/LEVEL/power.tcl) takes out hold buffers whose hold slack, less twice
their own delay, keeps the margin in func and shift mode at SS and FF, in
two passes, and then runs the routed repair once with area recovery. It
reserves fec_stats' increment-path cone, the ECO's hooks, taps and their
drivers and the fan-in of the flags' clock leaf (367 cells). The figures
below come from the stage's log and ``signoff run signoff/LEVEL.toml --only
power`` on the same layouts.

=========================  ==============  ==============  ==============
Figure                     fec_slice       fec_stats       top (own)
=========================  ==============  ==============  ==============
hold cells taken out       120             245             871
setup after, flow (SS)     +40.6 ps        +32.5 ps        +20.6 ps
power_mw before            17.556          18.754          3.129
power_mw after             17.552          18.753          3.112
=========================  ==============  ==============  ==============

The stage saves almost nothing: the hold buffers that it takes out sit on
paths that toggle rarely (scan and port paths), and the area recovery's
round was undone in the slice for too little gain. It stays in the flow,
since it takes out 3 to 20% of the hold cells and their area at no cost in
the checks, and it is the stage that R27, R28 and R32 of the design review
constrain. After the first trial of the second stepping (eco-03), fec_stats'
routed repair and the stage keep 30 ps of setup slack.

The trial sign-offs of the recovered base, one whole ``signoff run`` at a
time on the layouts of commit a376692's flow (fec_stats before its setup
margin of 30 ps), ended as follows.

===========  =====================================================================
Level        Result of the trial
===========  =====================================================================
fec_stats    every check passes but mutants (25 of 30, listed), the power goal
             (18.696 mW against 18.43 mW) and record (figures against release
             1.3's runs/signoff.csv, which the closing run renews); DRC and LVS
             pass, as do rtl, equiv and gatesim on the gated netlist
fec_slice    every check passes but record and goals, whose pending row for
             power_mw had nothing left to fail under it (17.552 mW against
             18.05 mW) and was removed
dunite_fec   setup failed by 3.1 ps at SS in func mode on scan_in[1] into
             u_slice0, a port path that the stage's area recovery had left at
             the flow's margin of 5 ps; the trial was stopped there. With a
             margin of 20 ps at the top, ``--only slack,electrical`` passes
             (setup +11.4 ps, hold +13.0 ps)
===========  =====================================================================

Two earlier trials of fec_stats failed DRC and LVS on stale or unfilled
layouts that the make rules had left: a base fec_stats rebuilt under
``make eco`` inherited the second stepping's metal-only setting and was
built without repair, power stage or fill (fixed in the Makefile, commit
3acc645), and a GDS was not rebuilt after build files were removed by hand.

fec_stats' goal is not met. Its standard cells fell from 1.77 to 1.31 mW
(26%), and the goal asks 1.05 mW, because it takes the SRAM models' own
Liberty power (5.38 mW) as standard-cell power. What is left is 481 counter
registers with no enable, which add in every cycle, about 300 registers whose
enables are on for most of the workload (together 0.54 mW), and the tree
behind the root gate (0.39 mW), which the root gate's enable keeps open for
45% of the run. Only an RTL change (data gating of the counters, or gating
the histogram SRAMs' clocks) could reach them, and the release makes none.
