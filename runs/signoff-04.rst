signoff-04: the closing run of both revisions
=============================================

signoff-04 is one ``make signoff SIGNOFF_FLAGS='--record -j 6'`` run from a
clean checkout of e09b442 in an empty build folder. It synthesized and laid
out every level of the base revision and of the second stepping, ran the
sign-off command on fec_slice, fec_stats, dunite_fec, fec_stats_eco and
dunite_fec_eco in turn, and then the project's scripts and their self-tests
on both revisions. It took 91 minutes and stopped on no error. runs/signoff.csv
holds the figures that it recorded.

Two minutes into the top's sign-off, the checkout was moved on to 033de83,
which adds documents, run records and the second stepping's rows in
signoff/pending, and no input of a build or a check. The second stepping's
runs read those rows. Without them, fec_stats_eco's open mutant draw would
have failed the run there. The top's run had read the pending list at its
start, so its levels item quotes the older row.

The verdicts are given below.

==============  ==============  ================================================
Configuration   Verdict         Open items
==============  ==============  ================================================
fec_slice       SIGNOFF PASS    none
fec_stats       SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec      SIGNOFF OPEN    levels, since fec_stats is open
fec_stats_eco   SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_eco  SIGNOFF OPEN    levels, since fec_stats_eco is open
==============  ==============  ================================================

Every other check passed at every level. The main figures are listed below
(sign-off extraction, slow corner for setup, worst of all corners for hold).

=============================  =========  =========  ==========  =============  ==============
Figure                         fec_slice  fec_stats  dunite_fec  fec_stats_eco  dunite_fec_eco
=============================  =========  =========  ==========  =============  ==============
setup slack (ps)               +78.8      +116.4     +100.3      +41.3          +100.3
hold slack (ps)                +8.9       +7.7       +13.5       +11.0          +13.5
port register skew (ps)        12.3       7.8        19.4        13.4           19.4
static IR drop                 0.35%      0.24%      0.75%       0.25%          0.75%
lines, branches covered        99.4, 100  100, 100   99.4, 99.8  100, 100       99.4, 99.8
mutants, all                   26 of 30   25 of 30   30 of 30    25 of 30       30 of 30
mutants, control               19 of 20   18 of 20   17 of 20    18 of 20       17 of 20
gate-level items               16 of 16   16 of 16   16 of 16    18 of 18       18 of 18
utilization                    48.0%      54.9%      83.8%       55.2%          83.8%
cells added, moved                                               212, 0
=============================  =========  =========  ==========  =============  ==============

The project's scripts passed on both revisions, and each self-test made its
check fail as required. On the base revision: scan shift through every chain
of every level, the four-state runs, flat timing (setup +68.6 ps at SS, hold
+11.3 ps at FF, shift-mode setup +198.3 ps), insertion delay (493.0 ps at
most at SS, spread 72.7 ps against 127.2 and 45.2 ps against 57.1 at FF),
idle power 1.7% (2.329 of 137.074 mW), no SLVT cell, and the floorplan
check. On the second stepping the same, with shift-mode setup +166.8 ps,
spread 71.7 and 44.7 ps, and fec_stats' chain 2 at 182 flip-flops.

The survivors of fec_stats are 6 and 20 (root clock gate held open), 16 (bit
31 of UNCORRECTABLE, 2^31 codewords), 24 (a hist0 accumulator bit that no
allowed input reaches) and 28 (a reset masked at every reset of the minimum
length). Those of fec_stats_eco are the same changes under the numbers 6,
17, 21, 25 and 29. Three attempts are recorded at this bar: bench-03 (the top
testbench's captures at every phase), bench-05 (a unit testbench of
fec_stats) and bench-06 (resets of exactly the minimum length). The
survivors of fec_slice were 6, 11, 16 and 19, and 91 in control.

Not checked: the DRC deck runs on a sample of windows at each level (203 of
1,015 at the top), and its markers in rules that stock blocks break are not
judged. LVS traces metal and vias to the cells' pins and extracts no
device. Power and IR drop rest on the SRAMs' assumed power, and paths
through the SRAMs on their typical-only views.
