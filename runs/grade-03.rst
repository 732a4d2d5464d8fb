grade-03: the grade's spread bound, hold allowance and top clock tree
=====================================================================

The spread bound of specification section 6.6 holds the spread S between
the earliest and latest clk register to M - 0.1 x A, where M is the least
ideal-clock hold margin through partition ports and A the largest
insertion delay. The base misses it at FF. The grade's port budgets were to
give it a hold allowance derived from the grade's own trees, as the
derivative's do (compact-02). Each layout below was built by
``make GRADE=1200 views`` and judged by the insertion-delay check of
``make GRADE=1200 checks`` at both corners.

==============================  =======  ======  ======  ======  ======  ======  ======
Layout                          Commit   M, FF   A, FF   Bound   S, FF   Bound   S, SS
                                                         FF              SS
==============================  =======  ======  ======  ======  ======  ======  ======
no allowance                    9885990  75.2    304.9   44.7    25.9    89.4    39.4
10 ps on sum_*, trig_*          4bd587c  64.3    314.5   32.9    34.6    89.9    41.3
60 ps, the base's clock         48c18c6  89.9    330.3   56.9    63.4    90.1    108.7
buffers at the top
60 ps, BUFx8 and BUFx12f        f29b731  79.1    285.2   50.6    23.7    83.1    36.0
at the top
closing layout                  450f2aa  78.6    294.1   49.2    28.4    85.9    48.2
==============================  =======  ======  ======  ======  ======  ======  ======

All figures are in ps. Without an allowance the grade met the bound at FF
with 18.8 ps to spare, less than the 25 ps by which the derivative's spread
moved between layouts. M was set by fec_stats' trig_cause and sum_data
outputs into the top's port registers::

    u_stats/u_trigger.trig_cause[1]  CLK to QN     37.7
    u_stats/_08877_ (INVx1)                         7.5
    u_stats/output968 (BUFx3, LVT)                 10.3
    hold5390 (BUFx4, the top's)                    16.1   arrival 71.6
    slack with ideal clocks                        64.3   (10 ps layout)

These outputs already changed about 55 ps after the mean clock arrival, so
10 ps put no cell in, and the next layout's spread of 34.6 ps missed its
bound. With S taken at that larger spread, M must reach::

    S + 0.1 x A + 10 = 34.6 + 31.5 + 10 = 76.1 ps

which is 11.8 ps more on those paths, so the output must change no earlier
than about 55.5 + 11.8 - 8 (hold uncertainty), or 60 ps after the mean
arrival. The allowance is therefore a minimum output delay of -60 ps on
sum_* and trig_* in func mode. It raised M to 89.9 ps in the next layout
and holds it at 78.6 ps in the closing one. Its hold cells cost the
summary outputs setup slack, which the flow leaves at +8.1 ps in
fec_stats (grade-02).

The same layout showed a second cause. Its top's registers came at 541 to
573 ps at SS against the slices' 491 to 524 ps, and the spread reached
108.7 ps. The tree builder had put BUFx8 and BUFx4 cells into the top's
trunk, where the base's has BUFx12f, and the tree step reported sink
latencies of 252 to 554 ps, against 199 to 484 ps in the base. The balancing step after routing
delays early registers and the partitions' clk pins but cannot advance the
top's registers, and the pins had reached their 240 ps split. The trunk was
traced at the slow corner::

    base   clk 9.6  BUFx12f 35.0  BUFx12f 81.3  BUFx12f 112.4  BUFx6f 146.6 ...  register 501.4
    grade  clk 18.0 BUFx12f 48.8  BUFx8 109.2   BUFx8 174.8    BUFx4 222.4  ...  register 578.3

A trial of the tree step alone on the same placement (4 threads) gave the
top's registers 553.6 ps with the base's buffer list, 467.6 ps with
BUFx8 and BUFx12f, and 476.2 ps with BUFx12f alone. The grade's top takes
BUFx8 and BUFx12f, with which the spread fell to 23.7 ps at FF and 36.0 ps
at SS. The same trial with the shift scenes left out gave the same tree,
so timing both modes did not cause it.

Not checked: how the spread moves with later changes of the partitions'
views, beyond the closing layout's 28.4 and 48.2 ps.
