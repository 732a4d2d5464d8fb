checks-04: the top's tree balanced against the partitions, and a derived spread bound
=====================================================================================

The slice's rate fix (run rate-01) changed the slice's views, and the top's
tree came out differently: slice 0's clock pin at 145.8 ps against about
182 ps for the others, fec_stats' registers at 391.7 to 403.5 ps against
470 to 498 ps for the top's own registers, and one top register
(``release_delay[0]``) at 390.3 ps. Flat timing still closed, but the spread
between the earliest and the latest register rose to 108.0 ps at SS and
65.8 ps at FF, over the fixed bound of 95 and 59 ps set in run checks-03.
That bound was the spread of one layout plus the least cross-level slack of
the same layout, so it did not carry over to the next.

Two changes followed.

* The bound is now derived at each run. The paths through partition ports,
  timed flat with ideal clocks, keep a margin M (hold at FF, setup and hold
  at SS). A spread S with the 5% derates costs such a path at most
  S + 0.1 x A, A being the largest arrival, so the check holds S to
  M - 0.1 x A at both corners (specification, section 6.6). On the
  unbalanced layout this gave 56.7 ps at FF against a spread of 65.8 ps, a
  failure.
* The top's routed repair balances every register of the top, not only the
  port registers, and delays a partition's clk pin while that brings its
  registers no later than the top's mean and keeps the pin within its
  240 ps split. Each partition's views now record the mean insertion delay
  of its registers, which the top reads. The repair added three buffers
  ahead of the subtree of ``release_delay`` and its neighbours (67
  registers), two ahead of slice 0's pin and one ahead of each other
  partition's.

The checks ran on the final layouts of commit 77a008e (``make check-insertion check-flat-func-slow
check-flat-func-fast``, and the insertion check's self-test).

=============================  ================  ================  ==================
Figure                         before, SS / FF   after, SS / FF    Limit
=============================  ================  ================  ==================
insertion delay, flat          498.4 / 298.7 ps  493.0 / 294.9 ps  595 ps at SS
partition clk pins             145.8 to 204.8    201.2 to 232.2    240 ps at SS
spread of all registers        108.0 / 65.8 ps   72.7 / 45.2 ps    127.2 / 57.1 ps
flat setup at SS               +68.6 ps          +68.6 ps          0 ps
flat hold at SS / FF           +38.6 / +7.2 ps   +38.6 / +11.3 ps  0 ps
hold through partition ports   +77.1 / +10.1 ps  +109.1 / +32.8    0 ps
=============================  ================  ================  ==================

The report at FF ends::

    least slack through partition ports with ideal clocks, in ps
    u_slice1   hold 86.6
    u_stats    hold 94.4
    spread limit: 86.6 - 2 x 0.05 x 294.9 = 57.1 ps

The self-test gives the root clock gate of fec_stats 400 ps of delay and must
make the check fail. It did at SS (spread 368.0 ps over 96.6, inside
fec_stats 566.6 ps over 320) and at FF (spread 385.1 ps over 22.3).

fec_stats' registers remain the earliest, at 420.3 ps at SS, because its pin
has only about 8 ps left under its split. The bound rests on the flat
netlists as extracted by the router, not on sign-off's own extraction.
