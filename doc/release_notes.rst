..
   ===========================================================================
   release_notes.rst
   Products, releases and results of dunite-fec
   ===========================================================================

========================
dunite-fec release notes
========================

1 Products
==========

dunite-fec analyzes the pre-FEC errors of one RS(544,514) codeword stream of
up to 212.5 Gb/s in a 400G/800G Ethernet tester. It is a hard block in ASAP7
with three hardened levels: the top dunite_fec, four copies of fec_slice and
one fec_stats, with 24 SRAMs. One RTL is built as the three products listed
below. Every product has the base revision and a second stepping, the
functional ECO that makes hist2's per-lane bit-error counts saturate
(specification, section 11).

==================  ===================  ==========  ===============  ==============  =======
Product             Die                  Core clock  Make option      Build folder    Release
==================  ===================  ==========  ===============  ==============  =======
base                341.44 x 284.52 um   1.0 GHz     none             build/          1.0
compact derivative  309.132 x 257.61 um  1.0 GHz     OUTLINE=compact  build/compact/  1.2
1.2 GHz grade       341.44 x 284.52 um   1.2 GHz     GRADE=1200       build/1200/     1.3
==================  ===================  ==========  ===============  ==============  =======

The derivative and the grade are built by the base's flow and scripts. Each
product reads the settings, constraints and sign-off configurations listed
below.

==================  =========================  ===================  ==============================
Product             Settings                   Constraints          Sign-off configurations
==================  =========================  ===================  ==============================
base                flow/LEVEL/settings.tcl    constraints/LEVEL    signoff/LEVEL.toml,
                                                                    signoff/LEVEL_eco.toml
compact derivative  flow/LEVEL/compact.tcl     constraints/compact  signoff/LEVEL_compact.toml,
                                                                    signoff/LEVEL_compact_eco.toml
1.2 GHz grade       flow/LEVEL/grade_1200.tcl  constraints/1200     signoff/LEVEL_1200.toml,
                                                                    signoff/LEVEL_1200_eco.toml
==================  =========================  ===================  ==============================

The routed tops of the derivative and the grade are shown below, at the
scale of the base's picture in the README.

.. image:: images/dunite_fec_compact_routed.png
   :width: 435
   :alt: Routed top level of the compact derivative, 309 by 258 um

.. image:: images/dunite_fec_1200_routed.png
   :width: 480
   :alt: Routed top level of the 1.2 GHz grade, in the base's outline

2 Releases
==========

2.1 Release history
-------------------

The releases are listed below with the commit that each is built from and
its closing sign-off run.

=======  =======  ===========  ===========================================================
Release  Commit   Closing run  Content
=======  =======  ===========  ===========================================================
1.0      318925e  signoff-04   base revision and second stepping
1.1      8b35f82  signoff-05   spare cells, ECO hooks and taps and a revision field in the
                               base, so that the second stepping changes metal and via
                               masks only
1.2      981be2b  signoff-06   compact derivative (specification, section 13)
1.3      5f5e120  signoff-08   1.2 GHz speed grade (specification, section 14)
1.4      835ec18  signoff-10   power recovery of the base (specification, section 15)
1.5      ffd5f11  signoff-11   RTL repair of the merge, the freeze protection and cause 2,
                               every product implemented again
1.6      feea2a9  signoff-12   RTL repair of frz_seq, the slot choice and the drops at a
                               freeze, every product implemented again
1.7      9d8f340  signoff-13   capture window [T - 3, T + 8] and the slots' decision,
                               every product implemented again
=======  =======  ===========  ===========================================================

2.2 Release 1.3
---------------

Release 1.3 adds a 1.2 GHz speed grade of the base revision: the same RTL,
function, register map, ID, outline, pins, macro places, power grid, spare
cells, hooks and taps, closed at a core clock of 833 ps by implementation
alone. At P = 8 the block then carries about 315 Gb/s, and the workload run
measured 316.2 Gb/s at 833 ps (signoff-08). The grade serves a PCS that
delivers the stream on a faster clock.

The grade differs from the base in the items below (specification, section
14).

====================  ===================================================  ==========
Item                  Grade                                                Run
====================  ===================================================  ==========
Synthesis             833 ps with RVT and LVT cells, LVT only where a      grade-01,
                      path needs it, flip-flops included. No level uses    grade-02
                      an SLVT cell.
Port budgets          derived again at 833 ps. Every partition port has
                      500 ps outside, the root clock gates' inputs 250 ps
                      (a slice's rst_n and cw_wake, fec_stats' res_valid,
                      ctl_release and rst_n), rst_n 250 ps in shift mode
                      too, and every crossing and reset bound one core
                      period (833 ps). The hist2 increment path keeps its
                      150 ps for the ECO under a 663 ps bound.
Timing modes          repair and stage reports time scan shift beside the
                      functional mode from the clock tree on
Spread bound          a hold allowance of 60 ps on fec_stats' summary and  grade-03
                      trigger outputs and a top clock tree of BUFx8 and
                      BUFx12f alone, so that the bound of specification
                      section 6.6 holds at both corners
Second stepping       hooks, taps and spare gates in LVT, so that the      grade-04
                      patch meets the 663 ps bound
Slice inputs          the buffers that timing-driven placement put at the
                      slice's inputs are kept, since sign-off wants them
                      at every port
Spare cells, top      a cluster added to the base's grid beside any        grade-06
                      register that placement leaves beyond the 25 um
                      reach, as in the derivative
====================  ===================================================  ==========

The base and the compact derivative stay as released in 1.2. Their 194
recorded figures each equal signoff-06's in signoff-07 and signoff-08, and
the base's five final layouts rebuilt byte-identical with the changed
shared scripts.

An earlier closing run, signoff-07 on 4976a6d, left 46 of the grade top's
registers beyond reach of a spare cluster and could not run the grade's
scan-shift and four-state checks. Both were mended (grade-06, and e1d26a2
with checks-06) before signoff-08. The base's and the derivative's figures
are the same in both runs.

2.3 Release 1.4
---------------

Release 1.4 implements the base again, all layers, from the same RTL, with
less power at every level and every other target kept, and closes the
base's listed layout weaknesses. The compact derivative and the 1.2 GHz
grade stay as released in 1.3, and their synthesized netlists and final
layouts rebuilt byte for byte with the changed shared scripts. Release 1.3's
base is built from its commit, 5f5e120.

The recovered base differs from release 1.3's in the items below
(specification, section 15).

====================  ===================================================  ==========
Item                  Recovered base                                       Run
====================  ===================================================  ==========
Register clock        ICGx4 gates for banks of 4 to 24 bits, chosen from   power-02
gating                the workload's port activity; test enables on
                      scan_en; 271 gates in a slice, 64 in fec_stats and
                      12 at the top
Clock trees           built through the gates; fec_stats from BUFx4 and    power-03,
                      BUFx6f with three clock-port delay cells             spread-01
Spread bound          a hold allowance of 60 ps on fec_stats' sum_* and    spread-01
                      trig_*, so that the bound holds at both corners
Port budgets, top     output budgets counted from sign-off's reference     budget-01
                      arrival (late for setup, early for hold)
Timing modes          repair and stage reports time scan shift beside the  power-04
                      functional mode from the clock tree on
Post-route power      surplus hold cells taken out and setup slack given   power-04,
stage                 to smaller cells, with the second stepping's cone,   eco-03
                      taps and leaf reserved; 30 ps of setup kept in
                      fec_stats and 20 ps at the top
Spare cells, top      a cluster beside any register beyond the 25 um       signoff-09
                      reach, as in the derivative and the grade
Hand-off SDC          standard SDC, one file per mode and corner, each     handoff-01,
                      budget naming its reference register (all            handoff-02
                      products); in shift mode an ungated register where
                      sign-off's sits behind a clock gate held open
Idle-power self-test  every clock gate held open, the inserted ones too    power-05
====================  ===================================================  ==========

2.4 Release 1.5
---------------

Release 1.5 repairs the RTL where inputs that the specifications allow lost
data, and implements every level of the three products and both steppings
again from the repaired RTL. The behaviour changes below, and everything
else is kept.

====================  ===================================================  ==========
Item                  Release 1.5                                          Record
====================  ===================================================  ==========
Merge                 framing and dropped records at one a cycle, never    repair-01
                      held at an interval boundary; the merge's own
                      interval pointer, which the sweep follows
Intervals             an interval with no decoded codeword ends without a  repair-01
                      flush; an interval that the sweep skips reads 0
Order queue           runs of up to 4,095 records an entry                 repair-01
Slot protection       a slot leaves DONE_WAIT once frz_seq is 7 past its   repair-01
                      seq, in place of a 192-cycle delay; during a
                      capture an undecided slot is taken before a
                      codeword is dropped
frz_seq               the latest summary's seq in every cycle, or every    repair-01
                      accepted codeword decided while no cause can fire
Cut-short codewords   the slot returns as the oldest free one              repair-01
Cause 2               once an interval, also after TH_INTERVAL is raised   repair-01
Testbench             run repair and the unit benches' new runs, which     verification
                      fail on release 1.4's RTL                            plan
====================  ===================================================  ==========

2.5 Release 1.6
---------------

Release 1.6 repairs the RTL where a window lost codewords or a start was
dropped beside a free slot, and implements every level of the three
products and both steppings again. The behaviour changes below, and
everything else of release 1.5 is kept.

====================  ===================================================  ==========
Item                  Release 1.6                                          Record
====================  ===================================================  ==========
frz_seq               the latest summary's seq in every cycle, whatever    repair-02
                      ARMED and TRIG_ENABLE hold
Slot choice           a slot freed on an edge, by its decision, an abort   repair-02
                      or the release, is in the choice of that edge; an
                      aborted slot comes first
Drops at a freeze     only where the start's slot may hold a codeword of   repair-02
                      the window
Throughput            258.4 Gb/s with 81 of 512 dropped in the workload    repair-02
                      run, since slots wait for the decision also with
                      no cause enabled
Grade's ECO taps      BUFx4f, for the second stepping's hist2 path         repair-02
Testbench             the frz check and run of fec_stats_tb, the choice    verification
                      and freeze runs of fec_slice_tb and the repair       plan
                      run's enable, choice and freeze_drop cases
====================  ===================================================  ==========

2.6 Release 1.7
---------------

Release 1.7 changes the capture window so that every decoded codeword of a
window is held, also for a freeze soon after a release, and a capture at
the nominal rate drops nothing, and implements every level of the three
products and both steppings again. The behaviour changes below, and
everything else of release 1.6 is kept.

====================  ===================================================  ==========
Item                  Release 1.7                                          Record
====================  ===================================================  ==========
Window                [frz_seq - 3, frz_seq + 8], twelve codewords as      repair-03
                      before
Decision              3 seqs on, kept until the slot is taken again; a     repair-03
                      slot in DONE_WAIT is never taken, also during a
                      capture
Abort at a freeze     a codeword cut short on the compare edge leaves its  repair-03
                      slot FREE and not held
Old FREE content      loses its valid bit once frz_seq is 2^15 past it     repair-03
Throughput            257.9 Gb/s with 78 of 512 dropped in the workload    repair-03
                      run at 320 Gb/s offered
Second stepping       each flag takes a scan-enable net that keeps the     eco-04
                      slew limit
Derivative's top      the routed stage repairs the scan-enable tree with   scan-01
                      scan_en free
Testbench             the late_release case of the top bench's repair      verification
                      run, and the abort and wrap runs of fec_slice_tb     plan
====================  ===================================================  ==========

3 Sign-off status
=================

Release 1.7's closing run is signoff-13. Every level of the three products
and both steppings was laid out from a clean checkout of ebd57d1, and the
sign-off command ran on those layouts from clean checkouts of b8f4b27 (the
first steppings' fec_stats and the grade's second-stepping fec_stats),
951d899 (the other second-stepping fec_stats) and 9d8f340 (the slices and
tops). These differ in the slice's RTL, its testbench and documents only,
and no stage's inputs changed between them. Two fec_stats runs of b8f4b27
were ended by the kernel for lack of memory in their coverage builds and
were run again from 951d899. The verdicts are listed below.

========================  ===============  ==========================================
Configuration             Verdict          Open items
========================  ===============  ==========================================
fec_slice                 SIGNOFF PASS     none
fec_stats                 SIGNOFF OPEN     power_mw, 18.781 mW (18.43)
dunite_fec                running          no verdict: every check reached passed, run not ended
fec_stats_eco             SIGNOFF OPEN     power_mw, 18.799 mW (18.43)
dunite_fec_eco            running          no verdict: every check reached passed, run not ended
fec_slice_compact         running          no verdict: clocks failed (slew at TT), the run had not ended
fec_stats_compact         SIGNOFF PASS     none
dunite_fec_compact        not run          no time left after its slice run
fec_stats_compact_eco     SIGNOFF PASS     none
dunite_fec_compact_eco    not run          no time left after its slice run
fec_slice_1200            SIGNOFF PASS     none
fec_stats_1200            SIGNOFF PASS     none
dunite_fec_1200           not run          no time left after its slice run
fec_stats_1200_eco        SIGNOFF PASS     none
dunite_fec_1200_eco       not run          no time left after its slice run
========================  ===============  ==========================================

The project's own checks ran on the layouts of all three products and both
steppings from a checkout of ebd57d1. They pass, except the base's
insertion delay inside each slice (348.0 ps against 320 ps at SS, with the
whole delay at 573.8 ps of 595 ps). The grade's register spread at FF,
open in release 1.6, passes at 38.2 ps against 45.0 ps. Each open item
stands in ``signoff/pending`` with its figure. ``make handoff`` was not run
as a whole in release 1.7. The hand-off views of the three products'
fec_stats and of the base's fec_slice were written from signoff-13's runs,
and the others were last written in release 1.6 or earlier.

4 Results
=========

4.1 Notes on the figures
------------------------

The base's targets and results are given in the README, section 2. The
tables of sections 4.2 and 4.3 compare the derivative and the grade with the
same targets of the statement of work, and the notes below hold for all
three products.

The throughput figure is the testbench's own measurement on the RTL
(codewords summarized and not dropped, times 5440 bits, over the time from
the first beat in to the last summary out). The cell limits are 1.5 times
each level's planned size in its locked limits. Power and IR drop rest on
the SRAMs' power as the specification assumes it, and timing on their
typical-only views with a 10% derate, so those figures are estimates.

The clock trees are built from LVT buffers, against the plan's RVT, because
RVT trees gave 610 ps of insertion delay (specification, section 6.6). The
RTL is frozen at commit 8b210fb. Thirteen changes have been made since, two
in the slice for the decode rate, one for the revision field, two in
release 1.5 for the merge and the freeze protection, four in release 1.6
for frz_seq, the slot choice and the drops at a freeze, and four in release
1.7 for the window, the kept decision and cut-short codewords at a freeze,
and each is listed in the specification, section 1.3.

4.2 Compact derivative
----------------------

The derivative's results are compared with the targets below. Its outline
and starting utilization are its own (specification, section 13).
signoff-07 and signoff-08 recorded the same figures as signoff-06.

============================  ========================  ===========================================  ==============
Target                        Limit                     Result                                       Run
============================  ========================  ===========================================  ==============
Core clock at SS, setup       1.0 GHz, slack >= 0       slice +54.6 ps, stats +57.9 ps, top          signoff-06
                                                        +65.6 ps; stats of the ECO +55.1 ps
Hold at SS and FF             slack >= 0                slice +9.1, stats +9.9, top +8.7 ps;         signoff-06
                                                        stats of the ECO +10.8 ps
Flat timing across levels     slack >= 0                setup +59.1 ps (SS), hold +10.1 ps (FF),     signoff-06
                                                        the same with the ECO
Throughput, workload run      >= 212.5 Gb/s             263.7 Gb/s, the same RTL as the base         signoff-06
Core insertion delay          <= 595 ps                 488.7 ps flat at SS                          signoff-06
Register spread, flat         bound of spec. 6.6        32.6 ps (144.2) at SS; 31.8 ps (57.5) at FF  signoff-06
Port register skew            <= 50 ps                  slice 18.8, stats 9.0, top 12.3 ps           signoff-06
Idle standard-cell power      <= 15% of full load       1.7% (2.364 of 138.072 mW, typical)          signoff-06
SLVT share                    <= 35% of cells           0% at every level (RVT, LVT clock trees)     signoff-06
Outline                       1.2:1, die <= 80,000 um2  309.132 x 257.61 um, 79,635.5 um2, ratio     signoff-06
                                                        1.200; slices 249.408 x 54.81 um, stats
                                                        31.158 x 247.05 um
Utilization                   60% slices, 61% stats     60.2% and 60.9% placed; 61.7% and 62.0%      compact-01,
                              at start (its own)        final, spares included                       signoff-06
Spare cells                   about 1.5% of cells       slice 572 (1.53%), stats 132 (1.54%) and     signoff-06
                                                        223 in its region, top 209 (3.55%); every
                                                        register within 25 um of a cluster
Channels                      <= 12 um                  9.22 to 9.32 um                              signoff-06
Scan chains                   <= 400 flops, one clock   longest 382; every chain shifts exactly      signoff-06
Routing layers                M6 partitions, M7 top     as set; DRC and LVS pass at every level      signoff-06
Static IR drop                1% partition, 2% top      slice 0.33%, stats 0.24%, top 1.43% (cause:  signoff-06,
                                                        each slice's current at its pin midpoints)   compact-05
Coverage of lines, branches   >= 90%                    99.4 to 100% at every level                  signoff-06
Mutants, all and control      26 of 30, 14 of 20        slice 29, 19; stats 25, 18 (open); top 30,   signoff-08
                                                        17; stats of the ECO 25, 18 (open)
Gate-level runs               all pass                  every run at every level                     signoff-06
ECO, cells added and moved    <= 300                    0 added, 0 moved, 0 resized, 0 removed at    signoff-06
                                                        fec_stats and at the top
ECO, hist2 increment path     150 ps kept for the ECO   +94.4 ps against its 830 ps bound in the     compact-04
                                                        base with the hooks, +89.6 ps with the ECO
Synthesized cells             72,000 / 57,000 / 30,000  37,472 / 8,582 / 5,887, the base's netlists  signoff-06
============================  ========================  ===========================================  ==============

The derivative's top IR drop of 1.43%, four times the base's, was traced to
the analysis placing each slice's current at the midpoint of its M6 supply
pins, 5 um from the nearest join to the top's M7 straps. It does not come
from the top's grid, whose straps, joins and feeds equal the base's (run
compact-05), so the grid is kept.

4.3 1.2 GHz grade
-----------------

The grade's results are compared with the targets below, at its own period
and budgets (specification, section 14).

============================  ========================  ===========================================  ==============
Target                        Limit                     Result                                       Run
============================  ========================  ===========================================  ==============
Core clock at SS, setup       1.2 GHz (833 ps),         slice +30.2 ps, stats +27.0 ps, top          signoff-08
                              slack >= 0                +66.6 ps; stats of the ECO +29.2 ps
Hold at SS and FF             slack >= 0                slice +11.5, stats +10.8, top +3.7 ps;       signoff-08
                                                        stats of the ECO +12.5 ps
Both modes in the flow        func and shift repaired   shift setup +51.2 ps flat at SS              signoff-08
Flat timing across levels     slack >= 0                setup +20.9 ps (SS), hold +5.3 ps (FF),      signoff-08
                                                        the same with the ECO within 0.4 ps
Throughput, workload run      >= 212.5 Gb/s             316.2 Gb/s at 833 ps                         signoff-08
Core insertion delay          <= 595 ps                 516.9 ps flat at SS                          signoff-08
Register spread, flat         bound of spec. 6.6        64.4 ps (122.8) at SS; 42.2 ps (47.0) at FF  signoff-08
Port register skew            <= 50 ps                  slice 15.0, stats 4.6, top 10.0 ps           signoff-08
Idle standard-cell power      <= 15% of full load       1.6% (2.810 of 170.912 mW, typical); cell    signoff-08,
                                                        leakage 61.2 uW against the base's 43.1      grade-05
SLVT share                    <= 35% of cells           0% at every level; LVT 10.1%, 11.5%, 13.2%   signoff-08
Outline                       the base's die areas      341.44 x 284.52 um, as the base              signoff-08
Spare cells                   about 1.5% of cells       slice 583, stats 355, top 253; every         signoff-08,
                                                        register within 25 um of a cluster           grade-06
Channels                      <= 12 um                  9.22 to 9.29 um                              signoff-08
Scan chains                   <= 400 flops, one clock   longest 382; every chain shifts exactly      signoff-08
Routing layers                M6 partitions, M7 top     as set; DRC and LVS pass at every level      signoff-08
Static IR drop                1% partition, 2% top      slice 0.40%, stats 0.27%, top 0.42%, with    signoff-08
                                                        SRAMs at 2.4 and 3.6 mW
Coverage of lines, branches   >= 90%                    99.4 to 100% at every level                  signoff-08
Mutants, all and control      26 of 30, 14 of 20        slice 29, 19; stats 25, 18 (open); top 30,   signoff-08
                                                        17; stats of the ECO 25, 18 (open)
Gate-level runs               all pass                  every run at every level, at 833 ps          signoff-08
ECO, cells added and moved    <= 300                    0 added, 0 moved, 0 removed at fec_stats     signoff-08
                                                        and at the top; frozen against the grade's
                                                        own layouts
ECO, hist2 increment path     150 ps kept for the ECO   +21.6 ps against its 663 ps bound with the   grade-04
                                                        hooks, +26.3 ps with the ECO
Synthesized cells             72,000 / 57,000 / 30,000  38,244 / 8,540 / 5,899, at 833 ps            signoff-08
============================  ========================  ===========================================  ==============

5 Known weaknesses
==================

The weaknesses below are known and not closed. Each is described in the
record named beside it.

===================  ============================================================  ==============
Product              Weakness                                                      Record
===================  ============================================================  ==============
base                 fec_stats misses its power goal, 18.71 mW against 18.43 mW.   power-04,
                     The goal counts the SRAM models' own power as standard-cell   signoff-09
                     power, and what is left needs an RTL change.
base                 The top's own standard cells fall 7.2% (3.395 to 3.150 mW),   signoff-09
                     short of a tenth, since its port registers take every edge
                     and it keeps 20 ps of setup margin. The block's goal of
                     93.7 mW is met (92.06 mW).
base                 The tree builder puts a buffer behind most inserted gates,    power-02
                     so the partitions' inside delay grew by about 50 ps. The
                     insertion delay and its split still hold.
base                 The post-route power stage saves almost nothing (0.02 mW at   power-04
                     the top), since the hold cells it takes out toggle rarely.
base                 The second stepping costs 45 ps on the hist2 increment path,  eco-03
                     against 9 ps in release 1.3, and keeps positive slack.
base                 The top's output budgets are shifted by one corner's          budget-01
                     difference at both corners, about 20 ps off at the other.
base                 The flow times shift mode with the kit's Liberty, which       handoff-02
                     passes no clock through a gate whose test enable is held at
                     1, as the plain sessions of handoff-02 show, so its
                     shift-mode repair is not expected to see the registers
                     behind the clock gates (80.5% of a slice's). Sign-off
                     times them and passes.
base                 In a plain session with the kit's Liberty, the shift-mode     handoff-02
                     hand-off files time only the port paths of ungated
                     registers, and their reference register can differ from
                     sign-off's, with each delay moved by the difference.
all                  The hand-off SDC is resolved from each level's sign-off run   handoff-01
                     and sign-off's copies of the Liberty files, whose folder the
                     sign-off command does not describe.
compact derivative   The spread moves by up to 25 ps at SS from one layout to the  compact-02
                     next, because the top's tree follows its placement.
compact derivative   The slice leaves 9 gcell edges over their adjusted capacity   compact-01
                     at global routing, all with free tracks, and its setup slack
                     is 26 ps below the base's.
derivative           The flow repairs func mode only. A shift-mode path of the     compact-03
                     derivative's fec_stats missed its bound until its reset port
                     was kept free of repair cells. The grade's and the recovered
                     base's flows time and repair both modes.
1.2 GHz grade        fec_stats' outputs keep only 8 ps of setup slack in the       grade-02
                     flow.
1.2 GHz grade        The top's sum_data outputs read -3.4 ps in the flow's own     budget-01
                     timing against +66.6 ps at sign-off, and keep surplus hold
                     cells, because the flow counted their budget from its
                     reference register's early arrival for setup. The base
                     counts it as sign-off does, and the grade's layout is kept.
1.2 GHz grade        The spare fill changed the top's placement, and its tree now  grade-06
                     clocks the top's registers 54 to 60 ps after the
                     partitions' at SS. This leaves the top's hold at FF at
                     +3.7 ps and its spread at FF at 42.2 ps against a bound of
                     47.0 ps.
all                  The slices' mutants 11, 16 and 19 are caught only as hung     signoff-07,
                     runs, which depend on the machine's load, so a slice catches  signoff-08
                     26 to 29 of 30, and 26 without them.
all                  The rate check of the workload run can be off by up to two    bench-08
                     cycles in a window where a quarter holds no summary that
                     waited for nothing.
all                  The saturation run classifies only flush-sweep boundaries on  bench-08
                     lane 0.
all                  The DRC deck runs on a sample of windows, and LVS extracts    signoff-05
                     no device.
all                  Two interval boundaries after decoded codewords less than 7   repair-03
                     codewords apart during a capture drop one codeword in each
                     slice at the nominal rate (design review, R33). This rests
                     on a count, and no bench run has such boundaries.
all                  The top bench's late_release trials at the nominal rate do    repair-03
                     not catch release 1.6's give-up of undecided codewords,
                     which only their back-to-back trials and the choice case
                     show.
compact derivative   The slice's clock tree leaves 53 register clock pins over     signoff-13
                     the 60 ps slew limit at TT (84.5 ps), 57 registers on one
                     gated leaf.
all                  The repair run's enable case passes on release 1.5's RTL      repair-02
                     as well, so only fec_stats_tb's frz check shows frz_seq
                     running ahead while no cause can fire.
===================  ============================================================  ==============

6 Repository
============

The repository is arranged as listed below.

==================  ==========================================================
Folder              Contents
==================  ==========================================================
rtl/                SystemVerilog of the three levels, wrappers, SRAM models
tb/                 the top-level testbench, the partitions' unit
                    testbenches and the checks' benches
eco/                the second stepping's RTL and testbench patches
model/              the bit-exact reference model and its vector generator
tests/cases/        vectors written by the model's generator
constraints/        SDC of each level for the func and shift modes
flow/               floorplan, grid, scan, placement, clock tree, routing, GDS
tools/              tool commands, synthesis script and tool notes
signoff/            sign-off configurations, locked limits, open items
scripts/            the project's checks and build scripts
runs/               run table and records
doc/                specification, interface, integration, review,
                    verification, release notes
==================  ==========================================================
