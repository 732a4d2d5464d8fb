signoff-11: the closing run of release 1.5, partitions only
===========================================================

signoff-11 is one ``make signoff SIGNOFF_FLAGS='--record -j 5'`` run from a
clean checkout of ffd5f11 in an empty build folder, with an empty HOME,
followed by sign-off runs of fec_stats on the same build. ffd5f11 holds the
RTL repair of release 1.5 (91b33bc), the testbenches' repair runs and the
documents. The make target synthesized every level of the three products,
laid out and signed off both partitions of each, and stopped after 99
minutes, when the three fec_stats runs ended SIGNOFF FAIL.

The fec_stats runs failed on their pending rows alone. Each product's own
mutant draw of the repaired fec_stats caught 26 of 30 (19 of 20 control
mutants), where release 1.4's caught 25, and the sign-off command fails a
pending row under which nothing fails:

.. code-block:: text

   nothing fails under the pending row fec_stats_compact:mutants: remove the row
   SIGNOFF FAIL fec_stats_1200 (not signed off): 27 passed; failed: mutants

The three rows were removed (83874d6), and ``signoff run signoff/LEVEL.toml
--record -j 5`` was run again for the three fec_stats configurations on the
same build, side by side, from that commit. The netlists and layouts are
those of the make run.

========================  ==============  ================================================
Configuration             Verdict         Open items
========================  ==============  ================================================
fec_slice                 SIGNOFF PASS    none
fec_slice_compact         SIGNOFF PASS    none
fec_slice_1200            SIGNOFF PASS    none
fec_stats                 SIGNOFF OPEN    power_mw, 18.753 mW (18.43)
fec_stats_compact         SIGNOFF PASS    none
fec_stats_1200            SIGNOFF PASS    none
========================  ==============  ================================================

The make target stops at the first failing level, so the tops were laid out
afterwards on the same build (``make views-dunite_fec`` for each product),
during the fec_stats runs. With fec_stats_compact and fec_stats_1200
passing, the levels rows of their tops were removed from the pending list
(c2b6f3b), and the three tops' sign-off runs were started at that commit.
They passed every check that they reached, from lock to the bench, coverage
and gate-level runs, and were still running their mutants when the session
ended, so they have no verdict. The second steppings and the project's own
checks were not run, and their items stay open in signoff/pending as
before. The trial of run repair-01 gives the repaired tops' timing.

The partitions' figures are listed below, with release 1.4's (signoff-09
for the base, signoff-08 for the derivative and the grade).

=================  ===============  ===============  ===============  =========  ======
Level              Setup (ps)       Hold (ps)        Power (mW)       Mutants    Cells
=================  ===============  ===============  ===============  =========  ======
fec_slice          +54.0 (+60.3)    +6.4 (+8.1)      17.61 (17.55)    29 (26)    32,368
fec_stats          +34.1 (+19.1)    +6.9 (+12.6)     18.75 (18.71)    26 (25)    8,241
fec_slice_compact  +49.2 (+54.6)    +10.3 (+9.1)     19.05 (18.95)    29 (29)    38,533
fec_stats_compact  +66.5 (+57.9)    +8.5 (+9.9)      19.27 (19.14)    26 (25)    9,233
fec_slice_1200     +21.3 (+30.2)    +11.5 (+11.5)    21.59 (21.43)    29 (29)    39,060
fec_stats_1200     +26.3 (+27.0)    +8.4 (+10.8)     21.99 (21.91)    26 (25)    9,109
=================  ===============  ===============  ===============  =========  ======

Mutants are those caught of 30 in each configuration's own draw, with
release 1.4's draw in parentheses. Every partition run also passed its
coverage, gate-level, equivalence, DRC, LVS and IR-drop checks. The bench
figures of the partition runs are the top testbench's: 264.4 Gb/s with 66
codewords dropped in the workload run, and none in the nominal-rate
capture.
