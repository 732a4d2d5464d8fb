checks-01: the project's own checks on the routed layouts
=========================================================

checks-01 ran the project's scripts (``make sim-checks checks
check-self-test``) on the final layouts of commit 28b0505, the same layouts
as the top's run in signoff-01. Every self-test made its check fail as
required before the real run. The results are given below.

=========================  ============================================  ==========  =========
Check                      Result                                        Limit       Verdict
=========================  ============================================  ==========  =========
scan shift                 every chain of every level, 84 at the top     exact       passes
four-state reset           netlist and RTL at every level                no X        passes
flat timing, func, SS      setup +16.7 ps, hold +39.0 ps                 0 ps        passes
flat timing, func, FF      hold +10.9 ps                                 0 ps        passes
flat timing, shift         setup +151.0 ps, hold +10.9 ps (FF)           0 ps        passes
insertion delay, flat      610.0 ps at most (top), 527.8 ps at least     595 ps      fails
partition clk ports        260.4 to 292.2 ps                             240 ps      fails
inside a partition         329.3 to 331.9 ps (slices)                    320 ps      fails
idle power, typical        2.419 of 137.330 mW, 1.8%                     15%         passes
SLVT share                 0 of 183,436 cells                            35%         passes
outline                    341.44 x 284.52 um, 1.200                     1.2:1       passes
channels, bands            9.22 to 9.29 um; west strip 13.82 um          12 um       passes
utilization (reported)     fec_slice 47.6%, fec_stats 55.0%              46%, 52%    start only
=========================  ============================================  ==========  =========

The insertion delay is over its target because the top's tree balances all
registers to its slowest branch, the 290 ps to fec_stats' clock pin 300 um
east of the top's, and each slice adds about 330 ps inside. The first
route of that tree (route-01) gave 663.6 ps. Leaves aimed at 70 ps of slew
at SS and both clock pins moved to the channel between slices 1 and 2
brought it to 610.0 ps. A tree of clock inverters and a hand-placed trunk
to fec_stats were each tried on the top and made it longer (680 and 726 ps
at the tree's own estimate), so neither was kept. The plan's split of
320 ps inside a partition and 240 ps at the top is missed on both sides.

Port paths were reported and not judged by the flat timing check. Their
worst hold is +0.8 ps at FF against a mean arrival over every register of
the block; the top's own run judges them against its own registers, and
passed. The full-load power window is the back-to-back workload of the
testbench at 320 Gb/s offered, above the nominal 212.5 Gb/s.
