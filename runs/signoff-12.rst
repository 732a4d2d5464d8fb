signoff-12: the closing run of release 1.6
==========================================

signoff-12 laid out every level of the three products and both steppings
and ran the sign-off command on each, with an empty HOME, in two clean
checkouts that share one set of layouts. It is not one ``make signoff``
run. The layouts were made with ``make views eco`` for each product from a
clean checkout of 6d31532, in a build folder that the session's earlier
layouts of the repair had used, so make ran again every stage whose inputs'
content had changed since. The sign-off runs then
went through the Makefile's ``signoff-run-LEVEL`` and ``project-checks``
targets, with ``--record -j 3`` (``-j 4`` at the tops):

* the first steppings of the base and the derivative, with their project
  checks, from that checkout at 6d31532;
* the grade's first stepping, its project checks and the three second
  steppings from a clean checkout of feea2a9 on a copy of the same build
  folder. feea2a9 differs from 6d31532 in the top bench and the documents
  only: its repair run holds the codewords of its enable and arming trials
  open until the ring writes have landed and rebuilds the slots by
  DONE_WAIT entry, since at 6d31532 the second stepping's sources failed
  that run in Verilator at the grade's clock. make found every layout stage
  up to date there, and no stage ran again. The grade's scan shift
  simulations had passed on the same layouts in a run from 6d31532 that was
  stopped before its sign-off runs, and make kept their results.

Memory ran short with up to eight runs side by side. The kernel ended the
first fec_slice_1200 and fec_stats_1200_eco runs, which were started again,
and the fec_slice_compact run after 71 minutes, which was not. The
fec_stats_compact_eco run was stopped once its electrical check had failed,
to free memory for the others.

Results
-------

The verdicts and main figures are listed below, with the previous sign-off
of each configuration in parentheses (signoff-11 for the first steppings'
partitions, signoff-09 and signoff-08 for the second steppings). Power is
sign-off's power_mw over the whole workload run.

======================  ==============  ===============  ===============  ========  ========  ======
Level                   Verdict         Setup (ps)       Hold (ps)        Power     Mutants   Cells
======================  ==============  ===============  ===============  ========  ========  ======
fec_slice               PASS            +44.5 (+54.0)    +10.3 (+6.4)     17.61     28 of 30  32,641
fec_stats               OPEN, power     +45.8 (+34.1)    +9.8 (+6.9)      18.73     26 of 30  8,118
fec_stats_eco           OPEN, power     +45.0 (+14.4)    +9.8 (+12.7)     18.75     26 of 30  8,215
fec_stats_compact       PASS            +39.7 (+66.5)    +10.9 (+8.5)     19.23     26 of 30  9,000
fec_slice_1200          PASS            +27.8 (+21.3)    +11.2 (+11.5)    21.59     26 of 30  40,392
fec_stats_1200          PASS            +36.4 (+26.3)    +10.8 (+8.4)     21.95     26 of 30  9,023
fec_stats_1200_eco      PASS            +25.3 (+29.2)    +10.7 (+12.5)    21.97     26 of 30  9,008
======================  ==============  ===============  ===============  ========  ========  ======

The bench figures of every base and derivative run are the top
testbench's: 258.4 Gb/s with 81 of 512 codewords dropped in the workload
run, none in the nominal-rate capture. The grade's runs give 309.9 Gb/s at
its own clock.

Open items
----------

* fec_stats and fec_stats_eco: power_mw, 18.727 and 18.750 mW against
  18.43 mW, for the reasons of release 1.4 (signoff/pending).
* fec_stats_compact_eco: slew on the scan-enable nets that the second
  stepping's 16 flag flip-flops join, 30 pins over, the worst
  scan_en_tree_0_811615/A at 0.425 ns against 0.32 ns at SS. In the
  derivative's repaired layout the flags' clock leaf has three such nets of
  30 to 39 loads, where the base's and the grade's carry 23 to 33.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1695 s
           fail slew/func/SS: 30 pins over; worst scan_en_tree_0_811615/A 0.4253 ns (at most 0.32)

Project checks
--------------

The project's checks (``make project-checks``) ran for each product on the
same layouts: scan shift and four-state simulations of every level and
both steppings, flat timing in both modes at both corners, insertion delay,
idle power, SLVT share and the final floorplan, with their self-tests. All
pass but two:

.. code-block:: text

   FAIL insertion delay slow (final): max 538.6 ps (limit 595.0), ... (inside u_slice0 327.4 ps over 320.0, ...)
   FAIL insertion delay fast (final): max 324.9 ps (not judged at fast), ... spread 60.1 ps (limit 52.8)

The first is the base, in both steppings, and the second the grade, in both
steppings (59.8 ps in the second). The base's flat timing gives +34.3 ps of
setup at SS and +11.8 ps of hold at FF, the derivative's +36.3 and +12.0 ps,
and the grade's +18.5 and +6.0 ps.

Not run
-------

The two tops of the base were still running when the session ended. Each
had passed every check that it had reached, lock to gate-level runs,
coverage, IR drop and LVS among them, and was in its mutants and DRC, so
neither has a verdict. The configurations below were not run or did not
end.

========================  =================================================
Configuration             State
========================  =================================================
dunite_fec                running, every check reached passed
dunite_fec_eco            running, every check reached passed
fec_slice_compact         ended by the kernel for lack of memory
dunite_fec_compact        not run, since its slice has no run
fec_stats_compact_eco     stopped after its electrical check failed
dunite_fec_compact_eco    not run, since its fec_stats failed
dunite_fec_1200           not run, no time left
dunite_fec_1200_eco       not run, no time left
========================  =================================================

``make handoff`` was not run as a whole. The base's partitions' hand-off
views were written (``make handoff-fec_slice handoff-fec_stats``) and their
SDC read back in a plain OpenSTA session.
