power-05: the idle-power self-test on the recovered base
========================================================

The idle-power check (verification plan, section 5; scripts/idle_power.py
and scripts/idle_power.tcl) must fail on an idle run whose clock gates stay
open. Its self-test held only the five root clock gates open, and on the
recovered base it read 14.9% of the workload's standard-cell power, under
the limit of 15%, so the fault was not caught (signoff-09). The gates that
synthesis inserted in the recovered base (271 a slice, 64 in fec_stats and
12 at the top) still stopped their banks in that activity.

The bad input now holds every clock gate open: the root gates and the
inserted ones, found in the final netlists as every ICG instance that is
no spare cell, each with its GCLK pin toggling on every clock edge of the
idle window. The script fails if it finds no root gate.

``make check-power CHECK_SELF_TEST=1`` with the scripts of e0ab821, on the
final layouts of aaa394c in the working build (every stage key equal to
signoff-09's), took one minute.

=======================================  ==================
Figure                                   Value
=======================================  ==================
workload, standard cells (TT)            109.712 mW
idle, standard cells (TT)                2.287 mW (2.1%)
idle with every clock gate held open     55.1%, caught
=======================================  ==================

The derivative and the grade have no inserted gates, so their bad input is
the same as before. The closing run signoff-10 repeats the self-test on all
three products.
