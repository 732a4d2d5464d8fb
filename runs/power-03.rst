power-03: clock trees for power
===============================

After gating (power-02) the clock network was the largest item left in
fec_stats' standard cells: 0.57 mW of about 1.35 mW, of which 0.39 mW were
the 89 buffers behind the root gate, mostly BUFx12f and BUFx6f leaves. The
trees were built again with smaller buffers and the same slew targets, and
measured with ``signoff run signoff/LEVEL.toml --only power``.

==========================  =================  ===========  ===========
Level, clock buffers        power_mw before    after        kept
==========================  =================  ===========  ===========
fec_stats, BUFx4 BUFx6f     18.754             18.694       yes
fec_slice, BUFx4 to BUFx8   17.552             17.567       no
top, BUFx4 to BUFx8         3.112 (own cells)  3.154        no
==========================  =================  ===========  ===========

fec_stats' clock power fell from 0.572 to 0.516 mW and its tree kept its
split (inside delay 273.7 ps at SS). In a slice the smaller leaves drew
more than they saved (clock 0.833 against 0.815 mW), and at the top the
trunk with smaller buffers drew more as well, so both keep the base's list
of four LVT buffers. The largest slew at a register of fec_stats at CTS is
59.5 ps at SS, where the typical corner that sign-off limits to 60 ps reads
about two thirds of it.

With the smaller tree fec_stats' registers came about 25 ps earlier than the
slices', which widened the spread at FF to 58.7 ps against a bound of
63.9 ps. A third delay cell at fec_stats' clock port brought them level
again (run spread-01).

This is the third attempt at fec_stats' goal of 18.43 mW after gating by
enables alone (18.729 mW) and by the workload's activity (18.753 mW) in
power-02. It is the best of the three, and fec_stats stays 0.26 mW over its
goal. What limits it is listed in power-04.
