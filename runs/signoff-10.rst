signoff-10: the closing run of release 1.4 with the mended self-test
====================================================================

signoff-10 is one ``make signoff SIGNOFF_FLAGS='--record -j 5'`` run from a
clean checkout of 835ec18 in an empty build folder, with an empty HOME. It
differs from signoff-09's commit, aaa394c, only in the project's idle-power
self-test, which now holds every clock gate open (power-05), in the
hand-off generator, in documents and in the pending list. It synthesized
and laid out the three products side by side, built each product's second
stepping in metal only, ran the sign-off command on the fifteen
configurations (one at a time within each product) and ran the project's
scripts on all six layouts. It took 137 minutes and the make target ended
without an error.

Every synthesized netlist and final DEF of the build (51 files) is byte for
byte the same as in signoff-09's build, and every figure of the fifteen
sign-off reports equals signoff-09's but the simulation's run time and the
1.2 GHz grade slice's mutant share (28 of 30 caught, against 27): its
mutants 11, 16 and 19 are caught only as hung runs, which depend on the
machine's load. The run renewed runs/signoff.csv with no change. The
reports of the project's flat timing, insertion delay and idle-power checks
are the same files as signoff-09's.

========================  ==============  ================================================
Configuration             Verdict         Open items
========================  ==============  ================================================
fec_slice                 SIGNOFF PASS    none
fec_stats                 SIGNOFF OPEN    mutants, 25 of 30; power_mw, 18.71 mW (18.43)
dunite_fec                SIGNOFF OPEN    levels, since fec_stats is open
fec_stats_eco             SIGNOFF OPEN    mutants, 25 of 30; power_mw, 18.73 mW (18.43)
dunite_fec_eco            SIGNOFF OPEN    levels, since fec_stats_eco is open
fec_slice_compact         SIGNOFF PASS    none
fec_stats_compact         SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_compact        SIGNOFF OPEN    levels, since fec_stats_compact is open
fec_stats_compact_eco     SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_compact_eco    SIGNOFF OPEN    levels, since fec_stats_compact_eco is open
fec_slice_1200            SIGNOFF PASS    none
fec_stats_1200            SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_1200           SIGNOFF OPEN    levels, since fec_stats_1200 is open
fec_stats_1200_eco        SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_1200_eco       SIGNOFF OPEN    levels, since fec_stats_1200_eco is open
========================  ==============  ================================================

The idle-power check and its self-test, from this run:

==================  ==============================  ==============================
Product             idle over nominal-rate power    every clock gate held open
==================  ==============================  ==============================
recovered base      2.1% (2.287 of 109.712 mW)      55.1%, caught
compact derivative  1.7% (2.364 of 138.072 mW)      34.6%, caught
1.2 GHz grade       1.6% (2.810 of 170.912 mW)      28.3%, caught
==================  ==============================  ==============================

Every other project check passed on all six layouts with signoff-09's
figures (runs/signoff-09.rst gives them). The recovered base's comparison
with release 1.3 is that of signoff-09.

``make -j4 handoff`` followed in the same build (handoff-02).

Not run or not judged here: the DRC deck's windows beyond its sample, device
extraction in LVS, and the hand-off check's new test of its reference
registers (commit 1d3f1b4), which runs under ``make handoff`` and not under
``make signoff``.
