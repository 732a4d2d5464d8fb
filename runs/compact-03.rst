compact-03: closing the derivative's levels
===========================================

compact-03 covers the layouts and trial sign-off runs that took each level
of the compact derivative to closure, after the slice's global routing
(compact-01) and the hold allowance (compact-02). The layouts were built by
``make OUTLINE=compact views eco`` and the trial runs by ``signoff run
signoff/LEVEL_compact.toml --record -j 8``, one at a time, on commits
a3c6eaf (fec_stats and the top) and 93b0f44 (the slice again and both
second-stepping configurations). Their figures are superseded by those of
the closing run, signoff-06, which rebuilt the same layouts.

Three faults came up, each mended before the closing run.

* The top's spare clusters missed their reach. The grid comes from a trial
  placement by area, and the real placement, by timing, pulled two lone
  registers into the channel between slices 0 and 1 (release_delay[1] and
  stats_rst_n, 33 and 45 um from a cluster). A second trial placement by
  timing, whose lone registers get a cluster each, brought the worst to
  27.3 um (stats_ring_rst_n in the north band). Filling 5 um short of the
  reach in that trial moved the placement again and made it 28.5 um, so it
  was taken back. The detailed-placement step now adds a cluster, made like
  the grid's first, beside any register still beyond reach after
  legalization. The top then reached every register within 22.5 um, and in
  the final layout within 24.2 um, with 19 clusters (3.55% of its cells).
* fec_stats failed sign-off timing in shift mode by 8.1 ps at SS, on the
  path from rst_n into the ring_clk reset synchronizer of its ring stop,
  bounded to 1 ns. In func mode rst_n has 300 ps outside and the path 300 ps
  more slack, and the flow repairs func mode only. Two hold buffers (80 ps at
  SS) stood on rst_n ahead of its port buffer, put there for the ring stop's
  clk registers, which are clocked 27 ps after fec_stats' mean at FF. The
  port net of rst_n is now kept free of repair cells in the derivative
  (setting hold_free_ports), so the hold cells go on the branch that needs
  them, and the path keeps +55.9 ps in the flow's own timing.
* The first compact top was timed with the slice's sign-off report missing,
  because a stopped run had emptied its folder, so power, IR drop and levels
  could not run. The top's second-stepping run, with the report in place,
  passed power and IR drop.

The trial runs ended as below. The slice's trial without ``--record`` failed
only on the record check, which wants a row of the configuration in
runs/signoff.csv, so every later run was recorded.

======================  ===============  =========================================
Configuration           Trial verdict    Items not passed
======================  ===============  =========================================
fec_slice_compact       SIGNOFF PASS     none
fec_stats_compact       SIGNOFF FAIL     slack (shift, mended above), mutants
dunite_fec_compact      SIGNOFF FAIL     power, IR drop, levels: the slice's
                                         report was missing
fec_stats_compact_eco   SIGNOFF OPEN     mutants, 25 of 30
dunite_fec_compact_eco  stopped          every check that had run passed, frozen,
                                         power and IR drop among them; drc and
                                         mutants did not run
======================  ===============  =========================================

The mutant draws of fec_stats miss by one, as in the base, with the same
survivors 6, 16, 20, 24 and 28 (17, 21, 25 and 29 in the second stepping),
and are listed in signoff/pending with the tops' levels checks. The trial
figures of the slice and the second stepping's fec_stats, whose layouts are
the closing run's, are given below with the base's of run signoff-05.

==========================  ================  ================  ================
Figure                      slice, base       slice, compact    stats ECO, cpt.
==========================  ================  ================  ================
setup, hold slack           +80.8, +7.3 ps    +54.6, +9.1 ps    +55.1, +10.8 ps
port register skew          18.5 ps           18.8 ps           12.1 ps
static IR drop              0.35%             0.33%             0.24%
utilization, sign-off       48.3%             61.7%             62.0%
placed cells                41,641            41,670            10,712
==========================  ================  ================  ================

The project's checks ran on these layouts of both steppings (``make
OUTLINE=compact -k sim-checks checks check-self-test``, then
``eco-sim-checks`` and ``checks`` on build/compact/eco), and every check and
self-test passed: flat setup +59.1 ps at SS and hold +10.1 ps at FF, the
spread bound at both corners, idle power 1.7%, no SLVT cell, and every scan
chain shifting exactly.
