signoff-09: the closing run of release 1.4, the recovered base
==============================================================

signoff-09 is one ``make signoff SIGNOFF_FLAGS='--record -j 5'`` run from a
clean checkout of aaa394c in an empty build folder, with an empty HOME. It
synthesized the recovered base (register clock gating from the workload's
port activity), the compact derivative's netlists of release 1.3 and the
grade at 833 ps, laid out the three products side by side, built each
product's second stepping in metal only, ran the sign-off command on the
fifteen configurations (one at a time within each product) and ran the
project's scripts on all six layouts. It took 155 minutes. The make target
ended with an error for one reason: the self-test of the project's
idle-power check on the recovered base was not caught. That self-test holds
the root clock gates open in the idle run and expects the idle share to
exceed 15%, but with the inserted gates still stopping their banks it
reached only 14.9%, so the bad input no longer trips the check. The check
itself passes (2.1%), and the self-test needs a bad input that holds every
gate open. It is listed as a miss.

``make handoff`` then stopped at its first level, the base's second-stepping
fec_stats. Its func-mode files passed the plain-session check, and its
shift-mode file at SS failed it with no input port path timed. The
reference register that sign-off resolves in shift mode (u_trigger.sum_data
in fec_stats) sits behind a gate that synthesis inserted, whose test enable
is held at 1 in shift mode, and the plain session with the kit's Liberty
passes no clock edge through such a gate, where sign-off's copies of the
libraries do. The hand-off of the recovered base in shift mode therefore
needs a reference that the integrator's timer can clock, which this release
does not yet write. The other hand-off files were not written by this run.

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

Every other check passed in every configuration, the frozen checks and the
cells_added and cells_moved goals of the six second-stepping configurations
among them. The derivative's and the grade's recorded figures (38 or 40 a
configuration) equal signoff-08's one for one, and their synthesized
netlists and final layouts rebuilt byte for byte before the run. The
recovered base's slices caught 26 mutants of 30 and 19 of the control draw's
20. Mutants 11, 16 and 19 are caught only as hung runs, which depend on the
machine's load.

The recovered base is compared with release 1.3's base by level below
(signoff-08 against signoff-09; sign-off extraction, typical corner for
power, slow corner for setup, worst corner for hold). power_mw holds the
SRAMs' assumed power (10 mW a slice, 12 mW in fec_stats), and the top's holds
the partitions' own figures.

=================================  ==================  ==================  ==================
Figure, 1.3 / 1.4                  fec_slice           fec_stats           dunite_fec
=================================  ==================  ==================  ==================
power_mw, whole run                18.951 / 17.552     19.154 / 18.706     98.351 / 92.064
clock group (mW)                   0.856 / 0.815       0.520 / 0.517       0.906 / 0.920
sequential group (mW)              2.229 / 1.076       1.057 / 0.684       1.455 / 1.273
combinational group (mW)           1.522 / 1.323       0.193 / 0.121       1.034 / 0.957
standard cells (mW)                4.607 / 3.214       1.771 / 1.322       3.395 / 3.150
SRAM models' Liberty power (mW)    4.344 / 4.339       5.383 / 5.384       -
leakage, cells and SRAMs (mW)      0.652 / 0.654       0.518 / 0.519       0.004 / 0.004
standard cells, nominal-rate (mW)  31.35 / 24.63       3.84 / 3.05         8.69 / 8.14
inserted gates, bits behind them   0 / 271, 4,641      0 / 64, 977         0 / 12, 143
share of registers gated           0 / 80.5%           0 / 51.2%           0 / 5.4%
placed cells                       41,641 / 36,534     10,508 / 10,325     14,143 / 13,774
cell area (um2)                    6,174.4 / 5,743.3   1,517.2 / 1,512.9   1,890.0 / 1,823.9
setup, SS                          +80.8 / +60.3 ps    +67.4 / +19.1 ps    +121.0 / +11.4 ps
hold, worst corner                 +7.3 / +8.1 ps      +9.8 / +12.6 ps     +3.4 / +13.0 ps
mean clock arrival, SS             269.4 / 323.4 ps    247.6 / 300.5 ps    475.4 / 545.2 ps
port register skew                 18.5 / 10.4 ps      7.0 / 11.7 ps       13.7 / 13.7 ps
static IR drop                     0.35 / 0.35%        0.39 / 0.24%        0.37 / 0.34%
signal wire length (um)            274,128 / 251,785   91,832 / 92,843     158,217 / 155,816
spare cells                        572 / 495           355 / 355           198 / 242
registers beyond 25 um of a spare  0 / 0               0 / 0               21 / 0
=================================  ==================  ==================  ==================

The nominal-rate figures are those of scripts/power_breakdown.py on the
project's power check (fec_slice as the mean of its four copies, the top's
own cells by difference). The whole block's nominal-rate figure fell from
137.9 to 109.7 mW of standard cells, against the target of 124.1 mW. The
top's own cells fell 7.2% over the whole run and 6.3% in the nominal-rate
phase, short of a tenth, because its port registers take every edge and it
keeps 20 ps of setup margin (power-04). fec_stats misses its goal, listed in
signoff/pending with its three attempts (power-02 to power-04).

The project's checks on the recovered base, from this run:

=================================  ==================================================
Check                              Result
=================================  ==================================================
flat timing, func, SS / FF         setup +52.4 ps, hold +39.0 ps / hold +9.7 ps
flat timing, shift, SS / FF        setup +211.0 ps, hold +39.0 ps / hold +9.7 ps
insertion delay, SS                516.2 to 550.9 ps (595 ps), mean 531.2 ps
spread, SS (bound)                 34.7 ps (156.6 ps)
spread, FF (bound)                 31.8 ps (64.8 ps)
idle over nominal-rate power       2.1% (2.287 of 109.712 mW)
SLVT share                         0% at every level
scan shift, four-state             pass at every level, both steppings
idle-power self-test               not caught (14.9% with the root gates open)
=================================  ==================================================

The second stepping on the recovered base added, moved, resized and removed
no cell, used 146 spares of fec_stats' region, and took the hist2 increment
path from +129.6 to +84.4 ps against its bound of 830 ps (the stage's own
timing). Its sign-off reads setup +14.4 ps and hold +12.7 ps in fec_stats,
and at its top setup +11.4 ps and hold +13.0 ps with no cell added, moved,
resized or removed and 92.09 mW. Its frozen checks pass against the
recovered base's own final layouts, and its gate-level runs pass with the
second stepping's testbench, which reads ID 0xDF0C0002.

Not run or not judged here: the DRC deck's windows beyond its sample, device
extraction in LVS, and the second stepping's power against release 1.3's
second stepping beyond the figures above.
