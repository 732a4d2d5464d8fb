compact-02: the hold allowance for the derivative's spread bound
=================================================================

The spread bound of specification section 6.6 holds the spread S between the
earliest and latest clk register to M - 0.1 x A, where M is the least
ideal-clock hold margin of the paths through partition ports and A the
largest insertion delay. The base misses it at FF (32.1 ps against
17.5 ps, run checks-05), because its partition inputs have a minimum delay of
0 and M is whatever the routed hold repair leaves. The derivative's port
budgets carry a hold allowance instead (design review, finding R18). Each
layout below was built by ``make OUTLINE=compact views`` and judged by
``make OUTLINE=compact check-insertion``.

The allowance was derived from the derivative's own trees. The 30 ps row
was built on commit 8ecc9fc, the every-port 55 ps row on fab99df and the
last on a3c6eaf. Built without
one (commit ca02733 with the allowance set to 0), the derivative missed the
bound at FF as the base does, with S = 48.6 ps and A = 304.2 ps. The bound
holds with 10 ps to spare once M reaches::

    S + 0.1 x A + 10 = 48.6 + 30.4 + 10 = 89 ps

M was set by the paths from fec_stats' summary and trigger outputs into the
top's port registers, which stand across the 5.5 um east band.

=============================  ======  =======  =======  =======  ======  =======
Allowance                      Corner  M        A        Bound    S       Result
=============================  ======  =======  =======  =======  ======  =======
none                           SS      129.6    516.7    77.9     71.8    pass
none                           FF      58.2     304.2    27.8     48.6    miss
30 ps, every clk port          SS      132.4    495.3    82.9     55.6    pass
30 ps, every clk port          FF      59.3     299.4    29.4     43.8    miss
55 ps, every clk port          SS      197.0    484.7    148.5    33.8    pass
55 ps, every clk port          FF      91.7     295.7    62.2     34.0    pass
55 ps, sum_* and trig_*        SS      191.7    483.5    143.3    32.0    pass
55 ps, sum_* and trig_*        FF      86.9     297.6    57.1     35.0    pass
=============================  ======  =======  =======  =======  ======  =======

All figures are in ps. 30 ps barely moved M, because the routed hold repair
already left about that much delay inside fec_stats on the output paths, so
only an allowance beyond it adds margin. 55 ps lifted M to 91.7 ps, but its
hold cells on the 136 result inputs cost fec_stats setup slack, which fell
from +49.0 to +16.1 ps, and to +10.2 ps after the second stepping rerouted
335 nets. The worst path ran from res_data[70] through three hold buffers
(134 ps at SS) into u_intake.entry_data.

The margins by group of fec_stats ports, at FF with the allowance on every
clk port, showed where it was needed.

=====================================  ================
Ports                                  M at FF
=====================================  ================
sum_*, trig_* (into the top)           91.7 ps
res_data*, res_last*, res_valid*       153.0 ps
res_ready*, frz_* (into the slices)    155.9 ps
ctl_*, rst_n                           176.5 ps
=====================================  ================

The allowance therefore stays on sum_* and trig_* alone, as a minimum output
delay of -55 ps in func mode, and the inputs keep the base's minimum of 0
(commit a3c6eaf). The result inputs then keep 105.4 ps, res_ready and
the freeze outputs 113.8 ps and the control inputs 147.2 ps, and fec_stats'
setup slack is +55.9 ps, in the second stepping too. The slices' ports keep
95.6 to 104.9 ps with no allowance. M came out at 86.9 ps, 2 ps under the
aim, and the bound of 57.1 ps holds with 22 ps to spare, because the trees
of this layout spread 35.0 ps rather than 48.6 ps.

The spread changes from one layout to the next by up to 25 ps at SS, since
the top's tree and its balance rounds follow the placement. The spare
clusters added for lone top registers (run compact-03) changed the top's
placement each time. The bound is judged again on the closing run's layouts.
