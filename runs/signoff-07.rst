signoff-07: the closing run of release 1.3
==========================================

signoff-07 is one ``make signoff SIGNOFF_FLAGS='--record -j 5'`` run from a
clean checkout of 4976a6d in an empty build folder, with an empty HOME. It
synthesized the base once and the grade at 833 ps, laid out the base, the
compact derivative and the 1.2 GHz grade side by side, built each product's
second stepping in metal only, ran the sign-off command on the fifteen
configurations (one at a time within each product, the three products side
by side) and ran the project's scripts on all six layouts. It took 146
minutes. The make target ended with an error for two reasons. The base's
insertion-delay check missed its spread bound at FF in both steppings, as
listed in signoff/pending. The grade's scan-shift and four-state checks
could not run: repair had given the grade LVT tie cells, for which the
scripts had no model. That was mended in the scripts (commit e1d26a2), and
``make GRADE=1200 -k sim-checks eco-sim-checks`` then ran on signoff-07's
own build folder without rebuilding any layout, and passed (run checks-06).
``make handoff`` then wrote the views of all three products and both
steppings from the same build, without rebuilding anything.

========================  ==============  ================================================
Configuration             Verdict         Open items
========================  ==============  ================================================
fec_slice                 SIGNOFF PASS    none
fec_stats                 SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec                SIGNOFF OPEN    levels, since fec_stats is open
fec_stats_eco             SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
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

Every other check passed in every configuration, the frozen checks and
goals of the six second-stepping configurations among them. The base's and
the derivative's 194 recorded figures each equal those of signoff-06 one
for one, so both rebuilt as released. The grade's fec_stats draws the same
five surviving mutants as the base's. Each slice configuration caught 26
mutants of 30 against 27 in signoff-06: mutant 11 (u_chien.context_busy[1]
inverted in slice_decoder.sv) was caught in signoff-06 only as a hung run
of the trigger test, and survived here, where three products ran side by
side. A catch by hang depends on the machine's load, so 26 is the figure
that the testbench holds; 26 of 30 still meets the 85% bar.

The grade and the base are compared by level below (sign-off extraction,
slow corner for setup, worst corner for hold).

===============================  ==================  ==================  ==================
Figure, base / grade             fec_slice           fec_stats           dunite_fec
===============================  ==================  ==================  ==================
clk period (ps)                  1,000 / 833         1,000 / 833         1,000 / 833
setup slack (ps)                 +80.8 / +30.2       +67.4 / +27.0       +121.0 / +48.6
hold slack (ps)                  +7.3 / +11.5        +9.8 / +10.8        +3.4 / +12.0
port register skew (ps)          18.5 / 15.0         7.0 / 4.6           13.7 / 18.1
clock latency, mean (ps)         269.4 / 275.5       247.6 / 247.1       475.4 / 465.6
synthesized cells                37,472 / 38,244     8,582 / 8,540       5,887 / 5,899
placed cells                     41,641 / 43,085     10,508 / 10,605     14,143 / 13,505
cell area (um2)                  6,174.4 / 6,333.6   1,517.2 / 1,536.5   1,890.0 / 1,860.5
LVT share, final (grade-02)      2.1% / 10.1%        4.9% / 11.5%        9.9% / 15.3%
SLVT share                       0% / 0%             0% / 0%             0% / 0%
power, sign-off (mW)             18.95 / 21.43       19.15 / 21.91       98.35 / 111.59
leakage, sign-off (mW)           0.652 / 0.656       0.518 / 0.519       0.004 / 0.006
static IR drop                   0.35% / 0.40%       0.39% / 0.27%       0.37% / 0.42%
spare cells                      572 / 583           355 / 355           198 / 209
DRC and LVS                      pass / pass         pass / pass         pass / pass
===============================  ==================  ==================  ==================

Sign-off's power and leakage include the SRAMs at their scaled power (2.4
and 3.6 mW in the grade). The grade's second stepping, against the base's:

==============================  ======================  ======================
Figure, base / grade            fec_stats_eco           dunite_fec_eco
==============================  ======================  ======================
cells added, removed            0, 0 / 0, 0             0, 0 / 0, 0
cells moved                     0 / 0                   0 / 0
setup, hold slack (ps)          +67.5, +9.9 /           +115.6, +3.4 /
                                +29.2, +12.5            +48.6, +12.0
hist2 increment path, before    +124.0 / +21.6          (830 / 663 ps bound)
and after the change (ps)       +115.0 / +26.3
static IR drop                  0.40% / 0.27%           0.37% / 0.42%
==============================  ======================  ======================

The project's scripts, base / grade: flat timing setup +87.4 / +20.9 ps
at SS and hold +5.3 / +12.0 ps at FF in func mode, and setup +51.2 ps in
the grade's shift mode; insertion delay 492.4 / 483.5 ps at most at SS;
spread 40.7 / 48.2 ps against bounds of 55.2 / 85.9 ps at SS, and 32.1 /
28.4 ps against 17.5 / 49.2 ps at FF, the base's a miss; idle power
1.8% / 1.8% (3.008 of 171.085 mW in the grade); no SLVT cell at any level;
every scan chain shifts exactly, at most 382 flip-flops long; the
four-state runs pass, with ID 0xDF0C0002 in the second steppings; and the
floorplan check passes. The workload run measured 316.2 Gb/s at 833 ps
against 263.7 Gb/s at 1.0 GHz. Every self-test made its check fail.

The derivative's figures are those of signoff-06, its top's IR drop of
1.43% among them, whose cause compact-05 gives.

Not checked: the DRC deck runs on a sample of windows at each level, and
LVS extracts no device. Power and IR drop rest on the SRAMs' assumed power,
and paths through the SRAMs on their typical-only views. The grade's top
leaves 46 registers more than 25 um from a spare cluster, the farthest
75.0 um away, against 21 and 78.4 um in the base; the derivative's cluster
fill for such registers was not set for the grade.
