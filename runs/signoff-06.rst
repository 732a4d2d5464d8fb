signoff-06: the closing run of release 1.2
==========================================

signoff-06 is one ``make signoff SIGNOFF_FLAGS='--record -j 12'`` run from a
clean checkout of cbd8b13 in an empty build folder, with an empty HOME. It
synthesized every level once and laid out both outlines, the compact
derivative's in the background while the base's runs went on. It built the
second stepping in metal only on the routed layouts of each outline, ran
the sign-off command on the ten configurations one at a time (the base's
five, then the derivative's), and ran the project's scripts and their
self-tests on all four layouts. It took 132 minutes. The make target
ended with an error because the base's insertion-delay check missed its
spread bound at FF in both steppings, as listed in signoff/pending; every
other group of checks ran to its end. runs/signoff.csv holds the figures
that it recorded. ``make handoff`` then wrote the views of both outlines
and both steppings from the same build (build/handoff and
build/compact/handoff) without rebuilding anything.

======================  ==============  ================================================
Configuration           Verdict         Open items
======================  ==============  ================================================
fec_slice               SIGNOFF PASS    none
fec_stats               SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec              SIGNOFF OPEN    levels, since fec_stats is open
fec_stats_eco           SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_eco          SIGNOFF OPEN    levels, since fec_stats_eco is open
fec_slice_compact       SIGNOFF PASS    none
fec_stats_compact       SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_compact      SIGNOFF OPEN    levels, since fec_stats_compact is open
fec_stats_compact_eco   SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_compact_eco  SIGNOFF OPEN    levels, since fec_stats_compact_eco is open
======================  ==============  ================================================

Every other check passed in every configuration, frozen and goals of the
four second-stepping configurations and the derivative's die area goal
among them. The base's 194 recorded figures equal those of run signoff-05
one for one (design review, finding R18), so the base rebuilt as released.

The base and the derivative are compared by level below (sign-off
extraction, slow corner for setup, worst corner for hold).

===============================  ==================  ==================  ==================
Figure, base / compact           fec_slice           fec_stats           dunite_fec
===============================  ==================  ==================  ==================
die area (um2)                   17,375 / 13,670     8,539 / 7,698       97,146 / 79,635
utilization, sign-off            48.3% / 61.7%       55.7% / 62.0%       83.7% / 82.2%
setup slack (ps)                 +80.8 / +54.6       +67.4 / +57.9       +121.0 / +65.6
hold slack (ps)                  +7.3 / +9.1         +9.8 / +9.9         +3.4 / +8.7
port register skew (ps)          18.5 / 18.8         7.0 / 9.0           13.7 / 12.3
clock latency, mean (ps)         269.4 / 263.4       247.6 / 252.1       475.4 / 481.2
static IR drop                   0.35% / 0.33%       0.39% / 0.24%       0.37% / 1.43%
placed cells                     41,641 / 41,670     10,508 / 10,712     14,143 / 13,265
spare cells                      572 / 572           355 / 355           198 / 209
mutants, all and control         27, 19 / 27, 19     25, 18 / 25, 18     30, 17 / 30, 17
DRC and LVS                      pass / pass         pass / pass         pass / pass
===============================  ==================  ==================  ==================

The derivative's second stepping, against the base's:

==============================  ======================  ======================
Figure, base / compact          fec_stats_eco           dunite_fec_eco
==============================  ======================  ======================
cells added, removed            0, 0 / 0, 0             0, 0 / 0, 0
cells resized, moved            0, 0 / 0, 0             0, 0 / 0, 0
setup, hold slack (ps)          +67.5, +9.9 /           +115.6, +3.4 /
                                +55.1, +10.8            +65.6, +8.7
static IR drop                  0.40% / 0.24%           0.37% / 1.43%
==============================  ======================  ======================

The project's scripts, base / compact: flat timing setup +87.4 / +59.1 ps
at SS and hold +5.3 / +10.1 ps at FF; insertion delay 492.4 / 488.7 ps at
most at SS; spread 40.7 / 32.6 ps against bounds of 55.2 / 144.2 ps at SS,
and 32.1 / 31.8 ps against 17.5 / 57.5 ps at FF, the base's a miss;
idle power 1.8% / 1.7%; no SLVT cell; every scan chain shifts exactly;
the four-state runs pass, with ID 0xDF0C0002 in the second steppings; and
the floorplan check passes, each outline against its own figures. Every
self-test made its check fail. The derivative's figures equal those of the
same layouts in compact-03.

The derivative's top reads 1.43% of IR drop against the base's 0.37%,
within the top's share of 2%. The worst nodes are those where the analysis
lumps each slice's current, and the top's own cells drop under 0.2%; the
cause was not examined further.

Not checked: the DRC deck runs on a sample of windows at each level, and its
markers in rules that stock blocks break are not judged. LVS traces metal and
vias to the cells' pins and extracts no device. Power and IR drop rest on the
SRAMs' assumed power, and paths through the SRAMs on their typical-only
views.
