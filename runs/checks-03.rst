checks-03: a bound on the register spread, at both corners
===========================================================

checks-03 ran the insertion-delay check and flat timing in func mode at SS
and FF (``make check-insertion check-flat-func-slow check-flat-func-fast``)
on the final layouts of commit 7485ecc, rebuilt from a clean build folder on
a new machine. The layouts are those of checks-02 again, and every figure of
flat timing and insertion delay came out equal to checks-02.

The spread between the earliest and the latest register of clk had been
reported, not judged, against a first aim of 50 ps. The check now bounds it
at both corners. The cross-level paths are the only ones that a spread
between trees can harm, and flat timing gives their least slack. The bound
is the present spread plus that slack, with hold at FF binding (specification,
section 6.6).

=============================  ===========  ===========  ==========  =========
Figure                         SS           FF           Limit       Verdict
=============================  ===========  ===========  ==========  =========
insertion delay, flat          484.1 ps     288.6 ps     595 ps SS   passes
spread of all registers        83.9 ps      51.5 ps      95 / 59 ps  passes
setup through partition ports  +204.4 ps    not judged   0 ps        passes
hold through partition ports   +46.4 ps     +7.7 ps      0 ps        passes
flat setup, all paths          +60.7 ps     not judged   0 ps        passes
flat hold, all paths           +39.0 ps     +6.8 ps      0 ps        passes
=============================  ===========  ===========  ==========  =========

The insertion delay report at FF reads::

    level      registers       max       min      mean      port
    top          2608     288.6     237.0     268.1
    u_slice2     5717     274.3     261.1     264.6     108.5
    u_stats      1831     251.4     241.6     245.3     135.4
    spread between the earliest and latest register: 51.5 ps (limit 59.0)

The self-test gives the root clock gate of fec_stats 400 ps of delay. It
failed the check at SS on the spread (388.8 ps over 95) and inside fec_stats
(566.3 ps over 320), and at FF on the spread (398.1 ps over 59).

The top's own registers span 400.2 to 484.1 ps at SS. Balancing the top's
tree towards 50 ps was not tried: the partitions already span 43.5 ps, and
the clock pin of fec_stats is 17 ps short of its 240 ps split, so a spread of
50 ps would need a faster top tree, not delay buffers.
