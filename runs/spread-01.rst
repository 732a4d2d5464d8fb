spread-01: insertion delay, hold allowance and spread of the recovered base
===========================================================================

Release 1.3's base met the spread bound of specification section 6.6 at SS
and missed it at FF (32.1 ps against 17.5 ps, signoff-08), because routed
hold repair had left the least hold margin through a partition port with
ideal clocks at 47.0 ps. The recovered base adds a gate level to the
partitions' trees (power-02), which raises the largest arrival A and so
tightens the bound by about 5 ps at SS. Each layout below was built by
``make views`` on the base and judged by ``make checks`` (the flat timing and
the insertion-delay and spread check at SS and FF).

=====================================  ==============  ==============  ===========
Layout                                 spread SS       spread FF       max A, SS
                                       (bound)         (bound)
=====================================  ==============  ==============  ===========
release 1.3 (checks-05, signoff-08)    40.7 (55.2)     32.1 (17.5)     492.4 ps
gating, no allowance                   60.9 (105.6)    40.9 (41.3)     554.5 ps
with the hold allowance of 60 ps       57.3 (137.5)    44.3 (54.5)     538.8 ps
with the top's port budgets counted    87.9 (156.8)    58.7 (63.9)     569.6 ps
as sign-off counts them (budget-01)
with fec_stats' third clock-port       58.8 (157.7)    31.6 (66.2)     555.6 ps
delay cell
closing layout, with 30 ps of setup    34.7 (156.6)    31.8 (64.8)     550.9 ps
kept in fec_stats and 20 ps at the
top (signoff-09)
=====================================  ==============  ==============  ===========

Without an allowance the margin M at FF was set by fec_stats' summary and
trigger outputs into the top's port registers (74.1 ps), as in the
derivative and the grade. The grade's allowance, a minimum output delay of
-60 ps on sum_* and trig_*, now stands in the base's constraints of
fec_stats (the derivative sets its own 55 ps after it, so its constraints
read as before). It lifted fec_stats' margin to 106.4 ps, and M at FF is
now set by the slices' ports (99.2 ps on u_slice1).

Counting the top's output budgets as sign-off does took many hold cells off
the top's outputs and let the routed balance leave the top's registers
later. fec_stats' smaller tree (power-03) had left its registers about
25 ps before the slices', so the spread at FF rose to 58.7 ps. A third
BUFx4 at fec_stats' clock port brought its registers to 517.0 to 533.4 ps
at SS, level with the slices', and the spread at FF fell to 31.6 ps with
34.6 ps to spare. fec_stats' inside delay at SS is then 296.6 ps. The
closing layout, whose fec_stats and top keep larger setup margins (eco-03,
power-04), has 33.0 ps to spare at FF.

The last layout's flat timing passes in both modes at both corners: setup
+10.8 ps at SS and hold +9.7 ps at FF, with +149.6 ps of setup and
+101.3 ps of hold through the partition ports at SS and +50.3 ps of hold
through them at FF. Its insertion delay is 555.6 ps at SS against 595 ps.
The partitions' clk pins lie at 204.4 to 233.0 ps, within their 240 ps,
and their inside delays at 292 to 310 ps at SS, within the 320 ps of
section 6.6 but above release 1.3's 270 ps. The nominal-rate figure is 109.6 mW
against 137.9 mW in release 1.3 and the target of 124.1 mW, and idle power
is 2.1% of it.

Not checked here: the port register skew, which sign-off judges (its trial
runs are in power-04).
