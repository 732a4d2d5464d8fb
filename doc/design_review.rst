..
   ===========================================================================
   design_review.rst
   Review findings on the dunite-fec plan and design
   ===========================================================================

=========================
dunite-fec design review
=========================

1 Review of the plan
====================

Before design work started, the plan was reviewed against the statement of
work by working concrete cases through it: ordinary operation, limits with
errors and mode changes, and the budgets. Findings R1 to R12 came from that
review and were fixed in the plan. A second pass over the fixed plan found six
more cases, S1 to S6, which were fixed in the plan as well. A finding is
serious when it loses data, gives wrong results or misses a target, and minor
when it costs margin or needs a corner case to show.

A bench run NAME is the run of the top-level testbench selected by
+test=NAME, which the verification plan describes. Every bench run passed
in the sign-off command's bench check of run bench-01. Other covering checks
are marked planned where they do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 A freeze stopped all decoding
     - At 212.5 Gb/s a trigger froze the whole ring, and no codeword could be
       written until software released it. Reading one codeword over the ring
       takes about 30 us, in which about 1,100 codewords went undecoded.
     - serious
     - The ring is seven slots of 17 rows. A freeze holds three slots in each
       slice, and the other four keep decoding (see O1).
     - Bench run trigger: a trigger in mid-traffic at the nominal rate,
       all codewords summarized, the held codewords read back and compared,
       then a release.
   * - R2 Root clock gates blocked resets, ring accesses and results
     - A slice whose random power-up state read empty kept its gate closed
       through reset, so its synchronous reset never acted. A disarmed
       fec_stats with a stopped clock did not see a ring request, and results
       arriving after a gap met a stopped fec_stats.
     - serious
     - Each root gate opens for its partition's reset, a pending ring request
       synchronized on the ungated clock, incoming work (cw_wake, res_valid)
       and held work. fec_stats closes only after a flush sweep.
     - Four-state reset simulation, planned. Gate-level runs from random
       starts in sign-off. Bench run idle: a histogram read and clear
       while disarmed and idle, and results arriving while disarmed.
   * - R3 A reset of one domain alone broke the ring stops' handshake
     - After a ring write, a core reset alone cleared the core half of the
       toggle handshake, and the write was replayed when the reset ended. A
       ring reset alone toggled the request and executed a stale frame. A core
       reset shorter than two ring periods went unseen by the ring side.
     - serious
     - Each reset is synchronized into the other domain, both halves of each
       stop are held in reset while either domain is, and the minimum lengths
       (40 ns and 60 ns) cover three periods of the other clock.
     - Bench run resets: each reset alone at its minimum length in each
       cycle of a ring access, and both together, with no replayed or lost
       access.
   * - R4 A codeword cut short stalled the summaries
     - Codeword s was cut at beat 11 by a new cw_start. Its slice learned of
       it only at its next cw_start, at least 51 cycles later or never if the
       stream stopped, and summaries s to s + 3 waited in the ordered merge.
     - serious
     - cw_abort reaches the owning slice in the cycle of the early start, and
       the slice queues a framing record at once (in order, see S1).
     - Bench run framing: a start inside a codeword followed by an
       outage, with all summaries out within 1,000 cycles of the last beat.
   * - R5 A codeword's counts were split across two histogram intervals
     - At a boundary the 34-cycle sweep wrote lane 1 of a codeword into the
       new interval and lane 14 into the old one, so the sum of k times hist0
       bin k no longer equalled the sum of hist1 in either interval.
     - serious
     - Each codeword is assigned to one interval as its header is merged, and
       the merge holds decoded headers during the flush sweep.
     - Bench run intervals: boundaries under traffic, checking that sum
       in each interval and all counts against the model.
   * - R6 Throughput fell below 212.5 Gb/s at P = 6
     - A 15-symbol burst at the end of each codeword left the divider busy 14
       cycles past a 91-cycle Chien pass, and the syndrome pass stalled
       19 - 32/P cycles at the worst write phase. At P = 6 a slice needed
       about 105 cycles per codeword against 102.4.
     - serious
     - A root queue of at least 15 entries (16 at P = 8) lets the divider
       overlap the next pass. P is at least 7 with the two-row buffer, and is
       8 (specification, section 5.1).
     - Bench run workload: back-to-back input with bursts at the end of
       codewords, printing FIGURE throughput_gbps against 212.5 Gb/s.
   * - R7 The east pins had no top-level room or layer
     - fec_stats reached the east die edge. Pins there need a horizontal
       layer, while the top may cross a partition only on M7, which is
       vertical, so the port registers could not sit beside their pins.
     - serious
     - Top bands about 5 um wide along the north, south and east edges, and a
       die of 341.44 by 284.52 um (specification, section 8.1).
     - The floorplan check of pin sides, layers and port-register distance,
       run after each placement.
   * - R8 The solver gave no error evaluator for Forney
     - After 62 cycles the solver held the locator and B, but Forney's formula
       needed the evaluator, 15 more coefficients.
     - minor
     - Error values follow the Horiguchi-Koetter form, from the locator's
       derivative and B evaluated in the Chien network.
     - Bench run errors: 1 to 15 random errors and positions 0 and 543,
       with bit counts and lanes against the model.
   * - R9 48-bit counts could tear when read in two halves
     - A count of 0x0000_FFFF_FFFE read low half first, with a sweep adding 5
       between the halves, read as 0x0001_FFFF_FFFE.
     - minor
     - A low-half read latches the whole word, and a write commits both
       halves at once.
     - Bench run intervals: a read across a carry into bit 32 during
       traffic, after a preset over the ring.
   * - R10 Under sustained overload the triggering codeword was overwritten
     - At back-to-back input a slice needs 77 to 83 cycles per codeword
       against 68 between arrivals, so its ring fills. A freed slot was
       rewritten within 68 cycles, while the result and the freeze came about
       150 cycles later.
     - minor
     - A slot is held until its result has been accepted and its codeword is
       decided, when fec_stats has summarized the codeword 3 seqs later.
     - Bench run trigger: a trigger late in a back-to-back run, with the
       triggering codeword read back.
   * - R11 SRAM timing was planned at typical speed
     - The macros' views are typical only. Their 10% derate gives 240 ps from
       clock to output, but cells are about 1.5 times slower at SS, so the
       real figure is nearer 330 ps.
     - minor
     - Paths through macros are planned with 330 ps and 75 ps of setup, and
       figures that rest on these views are marked as estimates.
     - Placed timing at SS (specification, section 6.7). Macro paths
       reported apart, planned.
   * - R12 The area per cell was planned too low
     - A slice holds at least 3,300 scan flip-flops of 0.36 um2, which left
       0.093 um2 for each other cell at the planned average of 0.13 um2, less
       than one XOR2.
     - minor
     - 0.145 um2 a cell in the plan. The outlines were then derived from the
       first synthesis's cell area with the scan swap counted (specification,
       section 8.1).
     - The floorplan check of utilization, run after each placement.
   * - S1 A framing result overtook earlier codewords of its slice
     - Slice 0 was still decoding seq 8 when seq 12 was cut short. The framing
       result, queued at once, left before the result of seq 8. fec_stats,
       which takes slice 0's results in sequence order, received seq 12 where
       it expected 8, and the merge stalled.
     - serious
     - An order queue records each codeword of the slice at its start, and
       results leave in that order, framing and dropped records included.
     - Bench run framing: codewords cut short while earlier codewords of
       the same slice are decoding.
   * - S2 Lane mapping ignored codewords A and B
     - The symbol distribution of IEEE 802.3, Clause 119 interleaves two
       codewords over 16 lanes. A stream of B codewords mapped as A put each
       error on the neighbouring lane, in hist1, hist2 and the lane map.
     - serious
     - ab_select in LANE_CONFIG bit 0 selects the A or B mapping.
     - Bench run errors, with ab_select 0 and 1.
   * - S3 The root queue overflowed when two codewords' errors met at a pass
       boundary
     - A codeword with 15 errors at positions 529 to 543 filled the root queue
       in its last groups. Before the divider had emptied it, the next
       codeword of the slice, with errors at positions 0 to 14, added P roots
       in its first group, and roots were lost.
     - serious
     - The Chien pass stalls whenever fewer than P root-queue entries are
       free.
     - Bench run errors: the model's pairs of such codewords, sent four
       sequence numbers apart so that both land in one slice back to back.
   * - S4 Stopped slices missed a freeze or a release
     - An idle slice with its root gate closed missed the one-cycle frz_valid
       and held nothing, or missed ctl_release and kept its held slots and
       decoded with four slots until the next release.
     - serious
     - Freeze and release are captured on the ungated clock and open the
       gate until acted on.
     - Bench run trigger: a freeze and a release while the slices are
       idle.
   * - S5 A second trigger took the remaining slots
     - During a capture a second trigger sent another freeze. Each slice held
       three more slots and was left with one to decode, so nearly all
       codewords were dropped until release.
     - serious
     - One freeze until release. Later triggers pulse trig_fire and set
       sticky bits only.
     - Bench run trigger: several triggers in one capture.
   * - S6 A short core reset cancelled a read with no valid status
     - A read request was accepted, then a 40 ns core reset struck before the
       access completed. The handshake reset dropped the read, and the result
       frame returned NO_READ, which looks like a software fault.
     - minor
     - A read-outstanding flag on the ring side, which a core reset does not
       clear. The next result frame returns IN_RESET once, then NO_READ.
     - Bench run resets: a core reset in each cycle of a read.


2 Cases found while writing the specification
=============================================

Two more cases were found while the budgets of the specification were
derived. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1 A capture at the full nominal rate drops codewords
     - During a capture each slice decodes in four slots. A slot is occupied
       until its codeword is decided, about 436 cycles, so four slots take one
       codeword per about 109 cycles against 102.4, and a few per cent of the
       codewords are dropped.
     - minor
     - Fixed in release 1.7. The window runs from 3 seqs before the trigger
       to 8 after it, and a codeword is decided 3 seqs on, so a slot is
       occupied for about 334 cycles and four slots keep up with the nominal
       rate for latencies up to 315 cycles (specification, section 5.2).
       Releases 1.5 and 1.6 instead let a codeword take an undecided slot
       during a capture, which lost window codewords of a freeze soon after
       the release (run repair-03).
     - Bench run trigger: dropped codewords counted during a capture at
       the nominal rate (FIGURE capture_dropped_at_nominal_rate).
   * - O2 A release crossed a freeze in flight
     - fec_stats fired a trigger in the cycle before it took a release. Its
       frz_valid reached the slices after they had taken the same release, so
       the slices held three slots each in a capture that fec_stats had
       ended.
     - serious
     - frz_valid passes from fec_stats to the slices with no register in the
       top, the slices take ctl_release two cycles after fec_stats, and a
       slice that sees both in one cycle acts on the release first.
     - Bench run trigger: releases at a range of phases around a
       trigger, with STATUS and TRIG_STATUS compared afterwards.


3 Cases found while building the design
=======================================

Two more cases were found by reasoning over the RTL as it was written. They
are listed below. O3 has been fixed since, and O4 is a limit that the design
keeps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O3 The order queue's bound rests on timing
     - At most seven entries start with a decoded codeword and two more with
       other records, which leaves seven of the 16 entries for long runs. A
       merge slower than the input, such as one framing record every 2
       cycles against one cut-short codeword a cycle, fills them.
     - serious
     - Fixed. The merge takes framing and dropped records at one a cycle and
       never holds them at a boundary, and a run counts up to 4,095 records,
       so a slice holds at least 28,665 of them, against a few hundred that
       can wait behind a decoded codeword (specification, section 4.2.6).
     - The slice's assertion that the queue never overflows, and runs of
       one-beat codewords cut short every cycle at the top and with res_ready
       low at the slice.
   * - O4 Short intervals back up the slices
     - With INTERVAL_LENGTH below about 8 and 15 errors in every codeword,
       the flush holds of 34 to 67 cycles at each boundary outrun the 8.6
       cycles that each codeword leaves spare in the merge at the nominal
       rate.
     - minor
     - None for decoded codewords. Intervals of 8 codewords or more absorb
       the hold, and shorter ones make the slices drop codewords for lack of
       a free slot. Framing and dropped codewords are never held, and an
       interval without decoded codewords needs no flush (specification,
       section 4.3.5).
     - Bench run intervals prints the codewords dropped with short intervals
       under traffic (FIGURE intervals_dropped).

4 Review of the release 1.1 plan
================================

The plan for release 1.1, spare cells and a second stepping in metal only,
was reviewed in the same way before its work started. Findings R13 to R16
came from that review and were fixed in the plan. Run signoff-05 is the
closing sign-off run of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13 A single spare region could not keep the increment path's
       reserve
     - hist2's 48 write data registers span about 28 um beside hist2's pin
       strip, in rows about 74% full. From a region in the nearest free rows
       each forced bit would run about 76 um out and back, about 80 ps at
       SS, so the path would miss with no cell to size or add.
     - serious
     - The base carries 64 OR2 hooks, one beside each of the 48 write data
       registers and the 16 read data registers of ECO_OVERFLOW, with the
       second input tied low. The spare region holds only the rest of the
       patch (specification, section 11.1).
     - Run eco-02 and the fec_stats sign-off of run signoff-05: the
       increment path's slack against its 830 ps bound in the base, with the
       hooks, and in the second stepping.
   * - R14 Synthesis could fold the revision field into the read
       multiplexer
     - With the ID value visible, synthesis reduces the read multiplexer of
       bit 0 with the 1 built in, and the tie cells drive nothing that
       matters. Moving their connections changes no read, and the base's
       equivalence check still passes.
     - serious
     - The revision cell is a hierarchy of its own that synthesis keeps,
       and the layout marks its cells and nets dont_touch (specification,
       section 11.4).
     - Run rev-01: the four-state run of the second stepping's top reads
       0xDF0C0002. The second stepping's gate-level bench runs in the
       dunite_fec_eco sign-off of run signoff-05.
   * - R15 Spare flip-flops failed the scan shift simulation and the
       floorplan check
     - Both checks expected every scan flip-flop on exactly one chain, and
       fec_stats with 16 region flip-flops and one in each cluster has more
       scan flip-flops than its chains hold.
     - serious
     - Spare flip-flops are unclocked and outside every chain, with all
       inputs tied, and both checks count them apart by name while their
       clock is tied (specification, section 12.1).
     - The scan shift simulation and the floorplan check on both steppings
       in run signoff-05, and the self-test case of each that leaves one
       spare out of its list.
   * - R16 Moving a revision bit counted as cells added and removed
     - A tie cell with no connected pin may not count as a cell in the
       frozen comparison, so moving two bits reads as two cells added and
       two removed at the top.
     - minor
     - Each tie cell drives a load in both steppings: the cell gives the
       bit and its complement, and the register reads the bit as value and
       not complement.
     - The frozen check of the second stepping's top, with cells added and
       removed at 0 (runs rev-01 and signoff-05).

5 Review of the release 1.2 plan
================================

The plan for release 1.2, the compact derivative of section 13 of the
specification, was reviewed in the same way before its work started.
Findings R17 to R22 came from that review and were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17 The derivative could not start at 46% and 52% utilization
     - The netlist that starts at 46% of the base slice core (about
       7,650 of 16,637 um2) starts at about 59% of the compact core
       (13,018 um2), and fec_stats goes from 52% to about 58%. The base
       already sits at these figures, so no smaller outline meets them,
       and a floorplan check that held the derivative to them would fail
       on every landing.
     - serious
     - The derivative is a separate part whose own starting utilization
       replaces 46% and 52% for that part alone. Every other target holds
       for it, and the base keeps its figures. The floorplan check takes
       the figure of the outline that it checks (specification, section
       13.5).
     - The floorplan check on the placement of each outline against its
       own figure, and its self-test, in which each outline's placement
       fails the other outline's figure (run compact-01 and the closing
       run, signoff-06).
   * - R18 A hold allowance in the base's budgets would change the released
       base
     - The base misses the spread bound at FF by 14.6 ps. An allowance in
       its port budgets makes hold repair add delay cells on the crossing
       paths, so the base's cell layers change, and the layout handed off
       in release 1.1, against which its second stepping is frozen, is no
       longer the one built.
     - serious
     - The base stays as released, with its miss listed. The allowance is
       designed into the derivative's budgets alone (specification, section
       13.8).
     - The closing sign-off run (signoff-06), whose base figures equal those
       of run signoff-05 within the tolerance that its record states, and
       in which the derivative's spread bound is met at SS and FF.
   * - R19 The rule given for the placer's density target was wrong
     - The placer compares its target with the standard cells over the core
       less its macros. That is about 55% in the compact slice and about
       37% in fec_stats, both under the base's target of 0.60. Raising the
       target to 0.70 would pack the XOR fields more densely for no gain.
     - minor
     - The target stays at 0.60, and the congestion risk is judged at global
       routing (specification, section 13.4).
     - The global routing of the compact slice (run compact-01), with its
       congestion and overflow recorded.
   * - R20 The derivative's spare-cell count was stated two ways
     - One statement kept the base's spare cells and another let their count
       fall with the area. With the 25 um reach kept, the share would fall
       to about 1.2% in the slices.
     - minor
     - The derivative keeps the base's count rule, about 1.5% of each
       level's cells, on a grid fitted to the smaller core, and a register
       beyond reach of the grid gets a cluster of its own (specification,
       section 13.6).
     - The spare-cell table of the specification, section 13.6, from the
       derivative's final layouts (run signoff-06).
   * - R21 The derivative's constraints were called the base's
     - fec_stats' clock-port delay and the hold allowance are set again for
       the derivative, while the plan called its constraints the base's.
     - minor
     - The derivative has its own port budgets and clock-port delay, with
       its budget tables for all three levels in the specification, section
       13.8.
     - The derivative's sign-off at every level against its own budgets
       (run signoff-06), and the allowance's derivation (run compact-02).
   * - R22 The outline sums exceeded the area and used the wrong core
       margin
     - Four slices of 55.0 um, three channels of 9.288 um and 10.42 um of
       bands make 258.28 um, over the 258.2 um that 80,000 um2 allows at
       1.2:1, and the slice height was not figured with the base's core
       margin of 1.08 um.
     - minor
     - Slices of 203 rows (54.81 um) with the base's core margin, and
       channels of 9.318 um on the top's grid, give a die of 309.132 by
       257.61 um, or 79,635.5 um2 (specification, section 13.2).
     - The derivative top's sign-off figure die_area_um2 against its goal
       of at most 80,000 um2 (run signoff-06).

6 Review of the release 1.3 plan
================================

Findings R23 to R26 concern the plan for release 1.3, the 1.2 GHz speed
grade of section 14 of the specification, and were fixed in that plan. The
runs that cover them are named below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23 The general port share left the root clock gates too little time
     - A root clock gate sees its clock about 250 ps ahead of the
       partition's registers. With 500 ps outside, a slice's rst_n and
       cw_wake would keep 833 - 500 - 250 - 30 = 53 ps for the wire, the OR
       terms of the enable and the gate's setup, which take about 80 ps at
       SS. At 1.0 GHz the same share left 120 ps.
     - serious
     - The drivers of these inputs are registers in the top's west strip
       beside each slice, so they take 250 ps outside and keep 303 ps
       inside. fec_stats' gate inputs go from 300 ps to 250 ps in the same
       way, and a slice's res_valid leaves within 250 ps (specification,
       section 14.4).
     - The grade's sign-off of fec_slice_1200 and fec_stats_1200, each
       with its own budget table, and flat timing of the grade with
       propagated clocks (``make GRADE=1200 checks``), both in runs
       signoff-07 and signoff-08.
   * - R24 Vt assignment cannot speed up the SRAM paths
     - The grade was to close by Vt assignment and sizing alone, but a path
       that begins or ends at an SRAM keeps the macro's clock-to-output and
       setup. The macros' views are typical only, so sign-off times the
       ring SRAM's read at about 240 ps (218 ps with the 10% derate),
       against about 330 ps expected at SS.
     - minor
     - These paths are planned at 833 ps with the figures at SS, 330 ps
       from clock to output and 75 ps of setup. Every read stays
       registered beside its macro, and figures through the macros are
       reported as estimates (specification, section 14.5).
     - The sign-off of fec_slice_1200 in runs signoff-07 and signoff-08,
       whose SRAM paths are timed on the typical view with the 10% derate.
   * - R25 The second stepping was frozen against the wrong layout
     - The second stepping's configurations compare the frozen items with
       the base's final layouts. The grade is placed and sized anew, so
       against the base every repair cell, resized cell and Vt swap of the
       grade reads as a change, and the goals of no cell added and none
       moved fail for reasons that are not the ECO's.
     - minor
     - The grade's second stepping is made on the grade's own routed
       databases with its logic unchanged, and fec_stats_1200_eco and
       dunite_fec_1200_eco compare their frozen items with the grade's
       final layouts in build/1200 (specification, section 14.9).
     - The frozen check and the cells_added and cells_moved goals of
       fec_stats_1200_eco and dunite_fec_1200_eco in runs signoff-07 and
       signoff-08 (runs grade-04, signoff-07 and signoff-08).
   * - R26 The reset lengths were not shown to hold at 833 ps
     - The minimum reset lengths of 40 ns and 60 ns are given in
       nanoseconds, which the locked testbench applies, while the stages
       that they cover are counted partly in core periods, so lengths that
       held at 1.0 GHz need not hold at another period.
     - minor
     - The grade keeps 40 ns and 60 ns. At 833 ps the stages take 34.2 ns
       and 52.5 ns, against 35 ns and 53 ns at 1.0 GHz, because only the
       stages counted in core periods get shorter (specification, section
       14.6).
     - The locked testbench's reset runs at the grade's period, and the
       grade's gate-level runs, in runs signoff-07 and signoff-08.

7 Review of the release 1.4 plan
================================

Findings R27 to R32 concern the plan for release 1.4, the power recovery of
the base in section 15 of the specification, and were fixed in that plan.
The runs that cover them are named below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27 A post-route power stage that keeps only slack removes the
       spread bound's margin
     - The spread bound needs a hold margin with ideal clocks on every path
       through a partition port. With propagated clocks a crossing path's
       hold slack is only a little more than that margin, so a stage that
       takes out hold cells down to zero slack can take the margin near
       zero, as routed repair had taken it from 95.1 to 47.0 ps in the base.
     - serious
     - The hold allowance on fec_stats' sum_* and trig_* and the port
       budgets on every crossing path stand in the constraints, the power
       stage times them with plain slack, and the spread check is one of
       its pass tests (specification, sections 15.5 and 15.8).
     - The project's insertion-delay and spread check at SS and FF and flat
       timing with propagated clocks on the recovered base (runs spread-01
       and power-04).
   * - R28 Downsizing after routing can spend the margin of the metal-only
       change
     - The hist2 increment path keeps +124.0 ps against its 830 ps bound in
       release 1.3 and +115.0 ps with the change. A stage that keeps only
       slack can bring the cone near 0 ps, and a metal-only change cannot
       resize a cell to recover it.
     - serious
     - The increment path's cone, the taps' drivers and the fan-in of the
       flags' clock leaf are left out of the power stage, and a trial of
       the second stepping runs on the recovered layout before it is closed
       (specification, sections 15.8 and 15.9).
     - The second stepping's trial on the recovered layout with hist2's
       slack before and after (run eco-03), and the sign-off of
       fec_stats_eco and dunite_fec_eco.
   * - R29 Ungated registers sit one gate level earlier than gated ones
     - A gate of 20 to 30 ps on some branches and none on the port
       registers, synchronizers, ring stops and top registers would widen
       the spread and the slice's port register skew.
     - serious
     - The tree is balanced through the gates. The tree builder puts a
       buffer behind most gates, so each gate adds a level to the whole
       partition's tree rather than taking a leaf buffer's place, and the
       partitions' inside delay grows by about 50 ps, which the insertion
       delay of 595 ps takes (specification, section 15.4).
     - The spread check at SS and FF and sign-off's port register skew at
       every level of the recovered base (runs power-02 and spread-01).
   * - R30 The fec_stats target was rounded up
     - 19.15 - 0.1 x 7.15 = 18.435 mW, and a goal of 18.44 mW would allow a
       cut of only 9.93%.
     - minor
     - The goal is 18.43 mW.
     - The power_mw goal of fec_stats and fec_stats_eco.
   * - R31 The targets kept the base's budgets while the levers changed two
       of them
     - Read literally, holding every port budget to the base's would let
       routed repair set the margin again and bring back the miss at FF.
     - minor
     - The hold allowance on crossing paths and the top's output budgets
       counted from sign-off's reference arrival are named as the two
       changes (specification, section 15.10).
     - The recovered base's constraints and the specification's sections
       15.5 and 15.7 (runs spread-01 and budget-01).
   * - R32 The power stage timed both corners but one mode
     - In func mode scan_en is held at 0, so hold cells on scan-in paths
       look surplus, and taking them out can fail shift-mode hold at FF.
     - minor
     - The base's flow times and repairs func and shift mode at SS and FF
       from the clock tree on, and the power stage judges hold in all four
       scenes (specification, section 15.8).
     - Sign-off's hold slack in shift mode at FF and the scan-shift
       simulation on the recovered layouts (run power-04).

8 Review of the release 1.7 change
==================================

Release 1.7 moves the capture window to [frz_seq - 3, frz_seq + 8], decides
a codeword 3 seqs on and never takes a slot in DONE_WAIT (specification,
sections 4.2.2 and 5.2). The change was reviewed against the statement of
work, the plan, the RTL change and the specification's counts, by cycle
counts and small arithmetic models of the merge and the slot budget, with
no simulation. Findings R33 to R37 came from that review, and R35 came up
while R34 was worked through. The window and decision arithmetic across the
seq wrap, starts in each cycle of a freeze, release against freeze, aborts
on each freeze edge, a stopped slice, quiet input, the grade and P = 12 gave
no finding.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 26 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R33 Two close interval boundaries during a capture drop codewords
     - At the nominal rate with 15 errors in every codeword, two boundaries
       after decoded codewords within about 6 codewords of each other hold
       the merge twice and raise L to about 372 cycles, against the 320.8
       that four slots allow. One codeword in each slice is dropped, in 26 of
       the 35 phases of the flush.
     - medium
     - No RTL change. Such boundaries need INTERVAL_LENGTH below 8 or an
       INTERVAL_ADVANCE soon after another boundary, and specification 4.3.5
       and 5.2 now state the condition. Nothing is dropped outside a capture
       or at the grade.
     - Counted only (specification, section 5.2). No bench run has two close
       boundaries during a capture.
   * - R34 FREE content aliased into a window after the seq wrap
     - A run of cut-short codewords always reuses one slot, so the slice's
       other FREE slots keep valid content. After seqs 0 and 4 in slots 0 and
       1 and cut-short codewords up to seq 65532, the freeze of T = 1 (W =
       [65534, 9]) held both old slots beside the new seqs 0, 4 and 8.
     - medium
     - Fixed in ccf7366. FREE content loses its valid bit once frz_seq is
       2^15 past it, and such a slot is no candidate.
     - fec_slice_tb, run wrap
   * - R35 A long capture left its held slots undecided after the release
     - decided() reads the distance from frz_seq within half the seq range.
       A capture of 32,768 summaries or more (0.84 ms at the nominal rate)
       sent its held slots back to DONE_WAIT at the release for up to 32,768
       more summaries, and a second capture then had one slot a slice.
     - medium
     - Fixed in ccf7366. A slot keeps its decision until it is taken again.
     - fec_slice_tb, run wrap
   * - R36 One boundary at P = 7 leaves no margin
     - At P = 8 a codeword after one boundary reaches about 314 cycles, 7
       under the bound. At P = 7, which the plan allows, an isolated codeword
       takes about 20 cycles more, and one boundary during a capture drops a
       codeword in each slice.
     - low
     - The specification, section 5.2, gives the bound from the exact count,
       the latency after one boundary and the limit at P = 7. The block is
       built at P = 8.
     - Counted only.
   * - R37 Text still gave the old decision distance
     - The comment on frz_seq in stats_trigger, the README and the
       verification plan still gave 7 seqs and the settled-capture rule.
     - low
     - Changed in release 1.7.
     - Reading of the files.
