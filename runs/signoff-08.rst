signoff-08: the closing run of release 1.3, with the grade's spare fill
=======================================================================

signoff-08 is one ``make signoff SIGNOFF_FLAGS='--record -j 5'`` run from a
clean checkout of 5f5e120 in an empty build folder, with an empty HOME. It
differs from signoff-07 by the grade top's spare cluster fill (grade-06)
and by the scan-shift and four-state scripts' models for LVT tie cells
(e1d26a2), which signoff-07 lacked. Like signoff-07 it synthesized the base
once and the grade at 833 ps, laid out the base, the compact derivative and
the 1.2 GHz grade side by side, built each product's second stepping in
metal only, ran the sign-off command on the fifteen configurations (one at
a time within each product, the three products side by side) and ran the
project's scripts on all six layouts. It took 141 minutes. The make target
ended with an error for one reason only: the base's insertion-delay check
missed its spread bound at FF in both steppings, as listed in
signoff/pending. ``make handoff`` then wrote the views of all three
products and both steppings from the same build.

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
goals of the six second-stepping configurations among them. Of the 194
recorded figures of each product, the base's and the derivative's equal
signoff-07's (and so signoff-06's) one for one, and the grade's differ only
in the two tops' setup and hold slack, cell area, wire length and power,
from the changed top layout. The grade's partitions rebuilt as in
signoff-07.

The slices caught 27 (base), 29 (derivative) and 29 (grade) mutants of 30,
against 26 in signoff-07. Mutants 11, 16 and 19 are caught only as hung
runs, which depend on the machine's load: in signoff-07 all three
survived, here 16 hung in the base and all three in the derivative and
the grade. Mutant 6, and 91 of the control draw, survived in every slice
configuration. Without the hung runs a slice catches 26 of 30, which meets
the 85% bar.

The grade's top against signoff-07's (sign-off extraction, slow corner for
setup, worst corner for hold):

=============================  ==============  ==============
Figure, grade's top            signoff-07      signoff-08
=============================  ==============  ==============
setup slack                    +48.6 ps        +66.6 ps
hold slack                     +12.0 ps        +3.7 ps
port register skew             18.1 ps         10.0 ps
clock latency, mean            465.6 ps        509.5 ps
placed cells                   13,505          13,610
cell area                      1,860.5 um2     1,871.7 um2
power, sign-off                111.59 mW       111.39 mW
static IR drop                 0.42%           0.42%
spare cells, clusters          209, 19         253, 23
registers beyond 25 um         46              0
=============================  ==============  ==============

The grade and the base are compared by level below, from this run
(sign-off extraction, slow corner for setup, worst corner for hold; the
Vt shares are the final layouts' own counts).

===============================  ==================  ==================  ==================
Figure, base / grade             fec_slice           fec_stats           dunite_fec
===============================  ==================  ==================  ==================
clk period (ps)                  1,000 / 833         1,000 / 833         1,000 / 833
setup slack (ps)                 +80.8 / +30.2       +67.4 / +27.0       +121.0 / +66.6
hold slack (ps)                  +7.3 / +11.5        +9.8 / +10.8        +3.4 / +3.7
port register skew (ps)          18.5 / 15.0         7.0 / 4.6           13.7 / 10.0
clock latency, mean (ps)         269.4 / 275.5       247.6 / 247.1       475.4 / 509.5
synthesized cells                37,472 / 38,244     8,582 / 8,540       5,887 / 5,899
placed cells                     41,641 / 43,085     10,508 / 10,605     14,143 / 13,610
cell area (um2)                  6,174.4 / 6,333.6   1,517.2 / 1,536.5   1,890.0 / 1,871.7
LVT share, final                 2.1% / 10.1%        4.9% / 11.5%        9.9% / 13.2%
SLVT share                       0% / 0%             0% / 0%             0% / 0%
power, sign-off (mW)             18.95 / 21.43       19.15 / 21.91       98.35 / 111.39
leakage, sign-off (mW)           0.652 / 0.655       0.518 / 0.519       0.004 / 0.005
static IR drop                   0.35% / 0.40%       0.39% / 0.27%       0.37% / 0.42%
spare cells                      572 / 583           355 / 355           198 / 253
DRC and LVS                      pass / pass         pass / pass         pass / pass
===============================  ==================  ==================  ==================

Sign-off's power and leakage include the SRAMs at their scaled power (2.4
and 3.6 mW in the grade). Flat timing, insertion delay, spread and idle
power of both products are given below with the project's scripts.

The grade's second stepping again added, moved, removed and resized no
cell at fec_stats or at the top, rerouted 692 and 4 nets, passed its
frozen checks against the grade's own final layouts, and keeps the top's
figures above. Its fec_stats has setup +29.2 ps and hold +12.5 ps, against
+67.5 and +9.9 ps in the base's second stepping, whose top has +115.6 and
+3.4 ps. The hist2 increment path keeps +21.6 ps with the hooks and
+26.3 ps with the change against its 663 ps bound (grade-04), since the
grade's fec_stats configurations recorded the same figures as in
signoff-07.

The project's scripts, base / derivative / grade, first stepping: flat
timing setup +87.4 / +59.1 / +20.9 ps at SS and hold +5.3 / +10.1 / +5.3 ps
at FF in func mode; the grade's shift mode +51.2 ps setup at SS; insertion
delay 492.4 / 488.7 / 516.9 ps at most at SS; spread 40.7 / 32.6 / 64.4 ps
against bounds of 55.2 / 144.2 / 122.8 ps at SS, and 32.1 / 31.8 / 42.2 ps
against 17.5 / 57.5 / 47.0 ps at FF, the base's a miss; idle power 1.8% /
1.7% / 1.6% (2.810 of 170.912 mW in the grade); no SLVT cell at any level;
every scan chain shifts exactly in all six layouts; the four-state runs
pass, with ID 0xDF0C0002 in the second steppings; and the floorplan check
passes. In the grade's second stepping flat setup is +20.5 ps at SS in
func mode and +22.3 ps in shift mode, as in signoff-07. Every self-test
made its check fail.

Each partition's timing views were written one corner a session (Makefile,
views rule), from constraints without set_driving_cell. In this run's
views, arc by arc, the fast corner's clock-to-output delay at the first
table entry is 0.51 to 0.59 times the slow corner's, over all 118 arcs of
fec_slice and 216 of fec_stats in each of the three products, so no fast
view carries the slow corner's delays.

Not checked: the DRC deck runs on a sample of windows at each level, and
LVS extracts no device. Power and IR drop rest on the SRAMs' assumed power,
and paths through the SRAMs on their typical-only views.
