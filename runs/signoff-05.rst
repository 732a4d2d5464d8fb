signoff-05: the closing run of release 1.1
==========================================

signoff-05 is one ``make signoff SIGNOFF_FLAGS='--record -j 8'`` run from a
clean checkout of e1c6b5c in an empty build folder, with an empty HOME. It
synthesized and laid out every level of the base revision, built the second
stepping in metal only on the routed bases, ran the sign-off command on
fec_slice, fec_stats, dunite_fec, fec_stats_eco and dunite_fec_eco in turn,
and then the project's scripts and their self-tests on both revisions. It
took 87 minutes. The make target ended with an error because the
insertion-delay check missed its spread bound at FF in both revisions, as
listed in signoff/pending; every other group of checks ran to its end.
runs/signoff.csv holds the figures that it recorded.

==============  ==============  ================================================
Configuration   Verdict         Open items
==============  ==============  ================================================
fec_slice       SIGNOFF PASS    none
fec_stats       SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec      SIGNOFF OPEN    levels, since fec_stats is open
fec_stats_eco   SIGNOFF OPEN    mutants, 25 of 30 (26 needed)
dunite_fec_eco  SIGNOFF OPEN    levels, since fec_stats_eco is open
==============  ==============  ================================================

Every other check passed at every level, frozen and goals of both second
stepping configurations among them. The main figures of release 1.0
(signoff-04) and 1.1 are compared below (sign-off extraction, slow corner
for setup, worst corner for hold).

===============================  =====================  =====================  =====================
Figure, 1.0 / 1.1                fec_slice              fec_stats              dunite_fec
===============================  =====================  =====================  =====================
setup slack (ps)                 +78.8 / +80.8          +116.4 / +67.4         +100.3 / +121.0
hold slack (ps)                  +8.9 / +7.3            +7.7 / +9.8            +13.5 / +3.4
port register skew (ps)          12.3 / 18.5            7.8 / 7.0              19.4 / 13.7
static IR drop                   0.35% / 0.35%          0.24% / 0.39%          0.75% / 0.37%
utilization, sign-off            48.0% / 48.3%          54.9% / 55.7%          83.8% / 83.7%
spare cells (share of rows)      0 / 572 (0.48%)        0 / 355 (0.91%)        0 / 198 (0.16%)
placed cells                     41,047 / 41,641        9,965 / 10,508         14,850 / 14,143
mutants, all and control         26, 19 / 27, 19        25, 18 / 25, 18        30, 17 / 30, 17
===============================  =====================  =====================  =====================

fec_stats' spares are 132 in clusters and 223 in its region; it also carries
64 hooks, their 64 tie cells and 85 taps. Utilization without the spares is
the figure less their share of the rows.

The second stepping, against the base:

==============================  =====================  =====================
Figure                          fec_stats_eco          dunite_fec_eco
==============================  =====================  =====================
cells added, removed            0, 0                   0, 0
cells resized, moved            0, 0                   0, 0
nets rerouted (sign-off)        626                    4
setup, hold slack (ps)          +67.5, +9.9            +115.6, +3.4
hist2 increment path (router)   +124.0 base, +115.0    -
static IR drop                  0.40%                  0.37%
==============================  =====================  =====================

The project's scripts on both revisions: scan shift through every chain of
every level, with the spare flip-flops counted apart (52 a slice, 12 at
fec_stats, 18 at the top; the second stepping's 16 flags counted on chain
3), the four-state runs (ID 0xDF0C0002 in the second stepping), flat timing
(setup +87.4 ps at SS, hold +5.3 ps at FF, through partition ports +8.1 ps
at FF), idle power 1.8% (2.416 of 137.921 mW), no SLVT cell, and the
floorplan check all pass, and every self-test made its check fail. The
insertion delay is 492.4 ps at most at SS, and the spread 40.7 ps against a
bound of 55.2 ps at SS, but 32.1 ps against 17.5 ps at FF, a miss (run
checks-05 gives the cause).

The survivors of fec_stats are again 6, 16, 20, 24 and 28, and those of
fec_stats_eco 6, 17, 21, 25 and 29, as in signoff-04.

Not checked: the DRC deck runs on a sample of windows at each level, and its
markers in rules that stock blocks break are not judged. LVS traces metal and
vias to the cells' pins and extracts no device. Power and IR drop rest on the
SRAMs' assumed power, and paths through the SRAMs on their typical-only
views. The hist2 figures come from the router's extraction in the ECO stage,
not from sign-off.
