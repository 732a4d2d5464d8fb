..
   ===========================================================================
   spec.rst
   Specification of the dunite-fec error analyzer
   ===========================================================================

=========================
dunite-fec specification
=========================

1 Design
========

1.1 Function
------------

dunite-fec analyzes the pre-FEC errors of one RS(544,514) codeword stream of
up to 212.5 Gb/s in a 400G/800G Ethernet tester, which carries eight of these
blocks. The PCS delivers deinterleaved codewords at 320 bits per clock. The
block decodes each codeword to find the position and value of each symbol
error, and turns the errors into a 64-bit summary per codeword, histograms
over sixteen intervals and threshold triggers. A trigger freezes the codewords
around it in the codeword rings, where software can read them over the
register ring while decoding goes on. The block is built in ASAP7 with a
1.0 GHz core clock.

Ports, registers, result formats and the outcome of colliding requests are
given in the interface specification. This document gives the behaviour, the
budgets and the physical design.

1.2 Levels
----------

The block is a hierarchy of three levels. Each hardened level has its own
layout, sign-off configuration and views, and the four slices are one
hardened block placed four times. The levels are listed below with the cells
planned for them and those that synthesis gave (SS, RVT cells, 1 GHz).

==========  ====================  ======================================  =======  ===========
Level       Instances             Contents                                Planned  Synthesized
==========  ====================  ======================================  =======  ===========
dunite_fec  top                   port registers, distributor, top ring   10,000   5,846
                                  stop, reset synchronizers
fec_slice   u_slice0 to u_slice3  codeword ring, syndrome, solver, Chien  24,000   37,477 each
                                  and Forney, result and order queues,
                                  ring stop
fec_stats   u_stats               merge, lane and burst analysis,         19,000   8,586
                                  histograms, triggers, summary, ring
                                  stop
==========  ====================  ======================================  =======  ===========

The block holds about 164,000 cells and 24 SRAMs. The slice is about 1.5
times its estimate because the decoder alone takes about 27,500 cells, as
listed below. fec_stats and the top's own logic came out well below their
estimates.

================  =====
Decoder unit      Cells
================  =====
syndrome          5,141
solver            8,913
Chien search      7,747
root queue        3,313
divider           2,348
================  =====

The parameter SYMBOLS_PER_CYCLE (P below) sets how many symbols a slice
handles per cycle. It is 8, and section 5.1 gives the reasons. The RTL builds
for any P from 7 to 12, the range that the two-row prefetch buffer allows.

Release 1.2 adds a compact derivative, a separate part that lays out the same
netlists in a smaller outline. Sections 1 to 12 give the base, and section 13
gives what differs in the derivative. Release 1.3 adds a 1.2 GHz speed grade
of the base, closed at a core clock of 833 ps by its implementation alone,
and section 14 gives what differs in it.

1.3 RTL freeze
--------------

The RTL is frozen at its state of commit 8b210fb, after every level had been
routed, streamed to GDS and run through the whole sign-off. From then on an
RTL change needs a reason from a report, a review finding or a failing test,
and its commit gives that reason. The base's die outline is 341.44 x
284.52 um (97,146 um2), with slices of 282.24 x 61.56 um and fec_stats of
31.158 x 274.05 um (section 8.1).

The RTL changes made since the freeze are listed below. The first two come
from a trace of one slice under back-to-back input (run rate-01), which took
85.3 cycles per codeword against the 83 derived in section 5.1. The third
prepares the second stepping (section 11.4). The two of 91b33bc come from
failing tests of inputs that the specifications allow (run repair-01), and
those of 588e1b2 and 0b30ac0 from inputs that the specifications allow in
which a window lost codewords or a start was dropped beside a free slot (run
repair-02). Those of 2308d0d come from inputs that the specifications allow
in which a freeze soon after a release missed a window codeword, or a
codeword cut short at a freeze left its slot held (run repair-03), that of
ccf7366 from the review of that change, and that of ebd57d1 from a failing
test of the slice's testbench.

=======  ==================  =====================================================
Commit   Modules             Change and reason
=======  ==================  =====================================================
487d949  slice_writer        A dropped codeword holds the ring SRAMs for its start
                             beat only. All of its 17 beats used to hold them, so
                             each dropped codeword stalled the syndrome pass as a
                             written one does, which the derivation of section
                             5.1 does not allow for.
8b1bd40  slice_chien,        The Chien unit starts a codeword on one free result
         slice_result,       buffer while neither it nor the divider holds a
         slice_decoder,      codeword (section 4.2.6). It used to wait for both
         fec_slice           buffers, so a result waiting for the in-order merge
                             held up the solver and the syndrome unit, and each
                             slice's delays spread to the others.
096776d  top_registers,      ID bits 7:0 give the stepping and come from eight
         top_revision_cell   revision cells. ID used to read 0xDF0C0001 in both
                             steppings, so software could not tell them apart,
                             and a constant ID folded into the read multiplexer
                             could not be changed without new base layers.
91b33bc  stats_intake,       Framing and dropped records take one cycle in the
         stats_sweep,        merge and never wait at a boundary, an interval
         stats_analysis,     with no decoded codeword needs no flush, and cause
         stats_trigger,      2 fires once an interval. Framing records used to
         slice_order,        take two cycles and wait at every boundary, so cut
         slice_result        codewords overflowed the order queue.
91b33bc  slice_slots,        A slot stays in DONE_WAIT until frz_seq decides its
         slice_wake,         codeword (sections 4.2.1 and 5.2). A fixed delay of
         fec_stats           192 cycles, skipped during a capture, let a slow
                             merge, a release or cut codewords overwrite a
                             codeword of the next window.
588e1b2  stats_trigger,      frz_seq gives the seq of the latest summary in every
         stats_intake,       cycle, whatever ARMED and TRIG_ENABLE hold (section
         fec_stats           4.3.6). While no cause could fire it gave the
                             merge's next seq plus 15, which decided every
                             codeword at once, so a cause enabled or ARMED set
                             while codewords flowed could find the seven
                             codewords before its trigger overwritten.
588e1b2  slice_slots         A slot that becomes FREE on an edge, by its decision
                             or by a cw_abort, is in the writer's choice of that
                             edge, and an aborted slot comes first (section
                             4.2.1). Such a slot used to enter the choice one
                             edge later, so a start in the next cycle was
                             dropped beside a free slot, and a run of cut-short
                             codewords could use two slots.
588e1b2  slice_slots         A start in the cycles of a freeze is dropped only
                             where its slot may hold a codeword of the window
                             (section 4.2.2). Every start whose slot held valid
                             content used to be dropped in the first two of
                             these cycles.
0b30ac0  slice_slots         A held slot whose codeword is decided becomes FREE
                             at the release edge and is in the writer's choice
                             of that edge (section 4.2.2). It used to pass
                             through DONE_WAIT for one edge, so a start in the
                             next cycle could find no slot beside the slots that
                             the release gave back.
2308d0d  slice_slots         The window runs from frz_seq - 3 to frz_seq + 8, a
                             codeword is decided once frz_seq is 3 past it, and a
                             slot in DONE_WAIT is never taken (sections 4.2.2
                             and 5.2). With the window from frz_seq - 7 a
                             capture at the nominal rate needed more slots than
                             the ring has, so a codeword took an undecided slot
                             and a freeze soon after the release missed it.
2308d0d  slice_slots         A codeword cut short on the edge that compares the
                             slots with the window is no candidate of the freeze
                             (section 4.2.2). Its slot used to be held with no
                             valid content until the release.
ccf7366  slice_slots         A slot keeps its decision until it is taken again,
                             and FREE content loses its valid bit once frz_seq
                             is 2^15 past it (section 4.2.1). A capture of 2^15
                             summaries or more used to send its held slots back
                             to DONE_WAIT at the release for up to 2^15 more, and
                             FREE content never taken again aliased into a window
                             2^16 seqs later (design review, R34 and R35).
ebd57d1  slice_slots         A slot cut short on the edge that sets a freeze's
                             held bits is in the writer's choice of that edge
                             (section 4.2.2). It entered the choice one edge
                             later, so a start at the slice's ports in the next
                             cycle could be dropped with that slot free.
=======  ==================  =====================================================

The throughput of the testbench's workload run went from 248.3 Gb/s to
263.7 Gb/s with the first two changes, and synthesis of fec_slice at SS gave 37,477
cells against 36,483 before, with the clock met in both (run rate-01).


2 Code conventions
==================

2.1 Field and code
------------------

Symbols are elements of GF(2^10) with the primitive polynomial
x^10 + x^3 + 1 (0x409) and the primitive element alpha = x (0x002). The code
is RS(544,514) as IEEE 802.3, Clause 91 defines it, with t = 15, 30 parity
symbols and the generator roots alpha^0 to alpha^29.

2.2 Positions
-------------

A codeword arrives as 17 beats of 320 bits. Symbol k of beat b is
cw_data[10k+9:10k] of that beat, and its position is i = 32b + k, from 0 to
543. Position 0 is the first symbol received. The RTL, the reference model,
the testbench and the summaries all use this transmission index.

The received word is r(x) = sum of r_i x^(543-i) over i = 0 to 543, so
position 0 is the coefficient of x^543 (the first message symbol) and position
543 the coefficient of x^0 (the last parity symbol). An error at position i
has the locator X_i = alpha^(543-i).

2.3 Syndromes and error values
------------------------------

The syndromes are S_j = r(alpha^j) for j = 0 to 29. The error value at
position i is e_i = r_i XOR c_i, the 10-bit pattern that was flipped, where c
is the decoded codeword. Its bit-error count is the population count of e_i.

2.4 Correctable and uncorrectable codewords
-------------------------------------------

The decoder runs the Berlekamp-Massey algorithm (inversionless in the RTL) and
obtains the locator Lambda with its length L. A codeword is uncorrectable when
any of these holds:

a) L is greater than 15.
b) The number of positions i in 0 to 543 with Lambda(X_i^-1) = 0 differs
   from L.
c) An error value computed at one of these roots is 0.

Otherwise the codeword is correctable with L errors, which are reported in
ascending position with their values. A codeword whose syndromes are all zero
is correctable with 0 errors. An uncorrectable codeword reports no error
entries, only its flag.

Rule c) never fails on its own, because a repeated root already fails rule
b). The RTL and the reference model keep it as a check.

With more than 15 real errors the decoder can reach another codeword and pass
all three rules. It then reports the errors that lead to that codeword. The
rules depend on the syndromes alone, and the reference model and the RTL
agree bit for bit in that case too.


3 Clocks, modes and resets
==========================

3.1 Clocks and modes
--------------------

The block has two clocks, which are asynchronous to each other. Their
frequencies in the two modes are given below.

========  =============  ==========  ==================================================
Clock     Function mode  Shift mode  Domain
========  =============  ==========  ==================================================
clk       1.0 GHz        100 MHz     datapaths, histograms, registers, core side of
                                     each ring stop
ring_clk  100 MHz        100 MHz     register ring, ring side of each stop
========  =============  ==========  ==================================================

The modes are func (scan_en = 0) and shift (scan_en = 1). In shift mode all
clock gates are held open through their test enables.

3.2 Reset structure
-------------------

rst_n resets the clk domain and ring_rst_n the ring_clk domain. Both are
active low and asynchronous at the top's pins. The top synchronizes each one
to its clock with reset_sync, which asserts and deasserts its output 2 to 3
edges after the pin changes. Each synchronized reset is registered once more
for each partition in the top (the distribution stage) and reaches the
partition as its rst_n or ring_rst_n port, active low and synchronous to its
clock. A partition may register it once more for fanout.

All flip-flops are plain scan flops with a synchronous reset where one is
needed, because the kit's scan flops have no asynchronous reset. Datapath
registers have no reset. A root clock gate is open while its partition's core
reset is asserted, because a synchronous reset needs clock edges.

Each ring stop synchronizes the other domain's reset itself and holds both
halves of its handshake in reset while either reset is asserted. A reset of
one domain alone can therefore neither replay nor complete a stale access.

3.3 Reset of one domain alone
-----------------------------

A core reset (rst_n) alone returns the clk domain to its reset state.

* Open codewords and results in flight are lost without a summary, and the
  sequence counter restarts at 0.
* The registers of the register map return to their reset values. With
  ARMED at 0 the distributor discards beats until software arms the block
  again.
* Captures end, held slots are freed, and all slots are FREE with no valid
  content.
* The interval pointer returns to 0. The SRAMs keep their content, but the
  first sweep write of each bin of interval 0 replaces its word
  (section 4.3.4). A flush under way is cut short, so the interval it was
  closing lacks its last counts.
* sum_valid, trig_fire, res_valid and frz_valid are 0, and no beat is
  accepted.
* The ring keeps passing frames. An access to a stop whose core is in reset
  returns the status IN_RESET, and a read that the reset cancels returns
  IN_RESET once (section 4.4).

A ring reset (ring_rst_n) alone returns the ring side of each stop to its
reset state.

* While the reset is asserted, each stop drives ring_out_data and
  ring_out_frame to 0. Frames in the ring are lost.
* The core half of each stop's handshake is held in reset too. An access in
  flight is performed once or not at all, and a read result not yet fetched
  is lost.
* Decoding, summaries, histograms, triggers and the registers carry on
  unchanged.

With both resets asserted, both descriptions apply.

3.4 Minimum reset lengths
-------------------------

rst_n must be low for at least 40 ns and ring_rst_n for at least 60 ns. The
figures follow from the stages that each reset passes, listed below.

=================================================  ==========  ===============
Stage                                              rst_n (ns)  ring_rst_n (ns)
=================================================  ==========  ===============
reset_sync at the pin, up to 3 edges of its clock  3           30
distribution stage in the top, 1 edge              1           10
registered copy in the partition, 1 edge           1           10
3 periods of the other clock at the stop           30          3
sum                                                35          53
specified minimum                                  40          60
=================================================  ==========  ===============

The last stage is the one that sets the length. The other domain's
synchronizer in each stop must sample the reset on at least two edges after a
first edge that may be metastable, which takes three periods of that clock.
The pulse reaches the stop delayed but barely shortened (by at most one period
of sampling at the pin), and 31 ns and 13 ns would do. In a simulation of a
ring stop, a core reset of 29 ns was missed and one of 31 ns was seen, so the
40 ns minimum leaves about 9 ns. Adding the stage delays in full gives 35 ns
and 53 ns, which the specified lengths exceed by 5 ns and 7 ns. The testbench
holds the resets at these lengths in its reset runs.


4 Data flow
===========

4.1 Top and distributor
-----------------------

Port registers capture each beat at the west pins. A codeword starts with
cw_valid and cw_start while ARMED is set, and ARMED is sampled only at that
start. The codeword takes the next 16-bit sequence number (seq, 0 after reset)
and goes to slice seq mod 4. Its 17th valid beat completes it, and cycles with
cw_valid = 0 may fall anywhere. A cw_start inside a codeword cuts the old one
short. The distributor then pulses cw_abort to its slice in that cycle and
counts it in FRAMING_ERRORS. If ARMED is set, the start begins the new
codeword, and otherwise the start beat is discarded. A valid beat with no open
codeword, because no start was seen or the block is disarmed, is discarded
and counted in DISCARDED_BEATS. cw_start without cw_valid has no effect.

Beats reach each slice through two pipeline stages, so that cw_wake rises
exactly two cycles before the first cw_load. The last stage is a registered
copy of the beat beside each slice, loaded only for the slice that owns the
codeword. Both pipeline stages and each of the four copies sit behind a clock
gate of their own, six in all, enabled only by a valid beat. The top also
holds the top ring stop (position 0) with its registers, the reset
synchronizers and distribution, the ctl_armed level, the ctl_release pulse
with its two-cycle delay to the slices (section 4.3.7), and output registers
for sum_* and trig_* beside the east pins. The top has no root clock gate.

4.2 Slice
---------

A slice has the units below in a pipeline, with up to three codewords in
flight. The cycle counts are for P = 8.

==================  ============================================================  ==================
Unit                Function                                                      Cycles a codeword
==================  ============================================================  ==================
ring writer         writes each beat as one row across the five ring SRAMs        17
syndrome            reads rows back through a two-row prefetch buffer and         544/P = 68, plus
                    computes S0 to S29, P symbols a cycle                         stalls
solver              inversionless Berlekamp-Massey, 30 iterations of two cycles   62
Chien and Forney    evaluates the locator at P positions a cycle, divides         68 to 89, plus
                    through a root queue                                          7 in the divider
result queue        holds the header and error list of two codewords
order queue         records the slice's codewords in arrival order
==================  ============================================================  ==================

4.2.1 Codeword ring and slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring is five ring_sram macros (u_ring0 to u_ring4). Bits [64m+63:64m] of a
beat go to SRAM m. The 128 rows form seven slots of 17 rows, and beat b of
slot n is row 17n + b. Rows 119 to 127 are unused. Writes always win the
SRAMs, because the PCS cannot be stalled. A dropped codeword holds the SRAMs
only in the cycle of its start beat, when the writer learns that no slot is
free, and leaves them to the readers for its other 16 beats.

At cw_start the writer takes the oldest free slot, which is the one whose
result was accepted first. The choice is registered on the edge before the
writer takes it and already includes a slot that becomes FREE on that edge,
by its decision or by a cw_abort, so a start in the next cycle can take it. A
codeword that finds no free slot is dropped. Its dropped record is queued at
once and its beats are ignored. On cw_abort the slot of the partial codeword
is freed at once with its content marked invalid and comes first in the
choice, as the oldest free slot, and a framing record is queued. A run of
cut-short codewords therefore always reuses one slot. A dropped codeword that
is then cut short is reported as dropped only.

Each slot keeps the seq of its content and a valid bit, and is in one of the
states below.

==========  ===============================================================
State       Meaning
==========  ===============================================================
FREE        may be taken by the writer. Its content stays valid until then,
            or until frz_seq is 2^15 past it.
WRITING     beats are arriving
WRITTEN     complete, waiting for the syndrome unit
DECODING    in the syndrome unit, solver, Chien and Forney or result queue
DONE_WAIT   result accepted by fec_stats, codeword not decided yet
HELD        held by a capture, with its result accepted
==========  ===============================================================

A slot becomes FREE when fec_stats has accepted its whole result (the
handshake of res_last), its codeword is decided and the slot is not held. A
codeword is decided once frz_seq is 3 or more past its seq, modulo 2^16 and
within half that range (section 4.3.6). No later freeze can then hold it, so
the writer never overwrites a codeword that a freeze may still need. Section
5.2 derives the rule. A slot keeps its decision until it is taken again, so a
held codeword whose capture lasted 2^15 summaries or more is still decided
at the release. FREE content loses its valid bit once frz_seq is 2^15 past
it, so that it never aliases into a later window. A slot in DONE_WAIT is never taken, also during a
capture. While the input is quiet, frz_seq stays at the last summary, so the
slots of the codewords among the three latest summaries stay in DONE_WAIT. A
slot waiting in DONE_WAIT holds no work, and the slice's root clock gate
opens for it when frz_seq decides its codeword.

4.2.2 Freeze and capture
~~~~~~~~~~~~~~~~~~~~~~~~

frz_valid carries frz_seq and opens the window W = [frz_seq - 3, frz_seq + 8]
modulo 2^16, twelve codewords and three in each slice. The slice enters a
capture. Each slot whose content is valid and has a seq in W is held, in
whatever state it is, and a held slot goes to HELD once its result has been
accepted. While the capture lasts, a slot written later with a seq in W is
held as well. A held slot finishes its decoding and sends its result as
usual, but does not become FREE. A frz_valid during a capture is ignored.

The slice registers the freeze on its ungated clock, and three edges of its
gated clock then load the capture seq, compare each slot's seq with W and set
the held bits. A slot that is FREE when the freeze arrives was decided at a
summary before the trigger's, so its codeword lies before W. A codeword whose
cw_start comes at the slice's ports in the cycle of frz_valid or in one of
the two cycles after it therefore takes its slot as usual. It is dropped only
where its slot may hold a codeword of W, as listed below by the cycle of its
cw_start.

* In the cycle after frz_valid, a slot whose valid content lies in W. That
  is the slot of seq frz_seq - 3, which the freeze's own summary decides, or,
  when the freeze comes with the release, a slot that the release gives back.
* Two cycles after frz_valid, a slot of W.

A start in the cycle of frz_valid is never dropped for the freeze. Content
which may be held is therefore never overwritten. A codeword cut short on the
edge that compares the slots with W is no candidate, so its slot is FREE and
not held, as after a cut in any other cycle. One cut short on the edge that
sets the held bits frees its slot on that edge, and the slot is first in
that edge's choice as after any cut.

During a capture the writer has the slots that are not held, and a codeword
that finds none of them FREE is dropped. Every decoded codeword of a window
is therefore held, also for a freeze soon after a release, and at the
nominal rate a capture drops nothing (section 5.2).

ctl_release ends the capture. Held slots count as newly finished in the
writer's choice. A held slot whose codeword is decided becomes FREE at the
release and is in the choice of that edge, and one not yet decided goes
back to DONE_WAIT.
Codewords cut short have no valid content and dropped codewords have no
slot, so neither is ever held.

Freeze and release are captured on the slice's ungated clock and open the
root clock gate until they have been acted on. A stopped slice misses
neither.

4.2.3 Syndrome unit
~~~~~~~~~~~~~~~~~~~

The syndrome unit reads the rows of WRITTEN slots in arrival order through a
two-row prefetch buffer and accumulates S0 to S29 over P symbols a cycle. A
codeword takes G = ceil(544/P) groups, and the first group holds P*G - 544
leading zero symbols ahead of position 0. The unit stalls while writes hold
the SRAMs and while the ring stop reads a word.

4.2.4 Solver
~~~~~~~~~~~~

The solver runs 30 iterations of the inversionless Berlekamp-Massey algorithm
at two cycles each. The first cycle forms the discrepancy from 16 products
summed in one XOR tree. The second updates the locator and the auxiliary
polynomial B with two products and a sum per coefficient. With one cycle to
load the syndromes and one to hand over, a codeword takes 62 cycles. The
solver hands the locator, its length L and the terms of the error values to
the Chien unit.

4.2.5 Chien search and Forney
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Chien unit evaluates the locator at P positions a cycle in ascending
position, so a pass takes ceil(544/P) = 68 cycles. Error values follow the
Horiguchi-Koetter form of Forney's formula, so that no evaluator polynomial
is computed after the solver. With z = alpha^(i-543) for position i, the
value is::

    e_i = gamma * Lambda_0 * z^rc / (Lambda_odd(z) * B_hat(z))

where Lambda_odd is the odd part of the locator, rc the iteration of the last
change of L, B_hat the locator as it stood at that change and gamma the
discrepancy there. The Chien unit evaluates Lambda_odd and B_hat beside the
locator.

Each root enters a root queue of 15 entries, held in P banks of ceil(15/P)
rows (16 places at P = 8, of which 15 are used). The queue feeds one shared
divider taking one root a cycle. The divider
forms the inverse as d^1022 by an addition chain, and a root reaches the
result queue 7 cycles after it leaves the root queue. The divider's tail may
overlap the next codeword's pass.

The Chien pass stalls whenever fewer than P root-queue entries are free. Roots
are therefore not lost, also when the last roots of one codeword meet the
first roots of the next at a pass boundary, which stretches that pass to at
most 89 cycles. The rules of section 2.4 are applied at the end of the pass.

4.2.6 Result and order queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result queue holds the header and error list of two codewords. The Chien
unit starts a codeword only while no finished codeword waits in the queue, so
that the codeword still in the divider's tail and the one starting each find
a buffer. It also starts while one buffer is free, from the cycle after a
cycle in which neither it nor the divider held a codeword and no end record
arrived. A finished codeword that waits for the in-order merge then holds up
only the codeword after the next one. For an uncorrectable codeword the queue
drops the entries and sends the header with a count of 0.

The order queue records the slice's codewords in arrival order, and the
result queue sends results in that order. A decode record is queued when its
codeword completes, a framing record when it is cut short and a dropped
record at its cw_start. A framing or dropped record therefore cannot overtake
an earlier codeword of the same slice. An entry holds a seq, a decode flag, a
count of dropped records and a count of framing records, in that order of
arrival. Consecutive records share an entry, up to 4,095 of each kind, since
their seqs step by 4, but a record never joins the entry at the head.

The queue has 16 entries. At most seven start with a decoded codeword, one
for each slot, and at most two more start with a framing or dropped record,
because a record never joins the head. A dropped record never follows a
framing one in a slice, since a cut-short codeword leaves its slot as the
oldest free one and the next start, at least 4 cycles later, takes it.
Further entries arise only when a run passes 4,095 records, so the queue
holds at least 7 x 4,095 framing and dropped records behind its decoded
codewords. The merge takes framing and dropped records at one a cycle, as
fast as the distributor can cut codewords short, and records collect only
while it waits for a decoded codeword. Once every earlier codeword of its
slice has been merged, a decoded codeword's result is ready within about 260
cycles, and its entries and a flush take at most 83 cycles more. A slice
therefore holds a few hundred framing and dropped records at most, far below
that capacity. An assertion checks that the queue never overflows.

4.2.7 Root clock gate
~~~~~~~~~~~~~~~~~~~~~

The slice's root clock gate u_root_gate is enabled, from logic on the ungated
clock, by any of these:

* the core reset
* cw_wake
* a pending ring request (core_wake)
* a pending freeze or release
* held work, that is a slot in WRITING, WRITTEN or DECODING, a slot in
  DONE_WAIT whose codeword frz_seq decides, or an order or result queue that
  is not empty

Its test enable is scan_en.

4.3 Statistics partition
------------------------

4.3.1 Merge
~~~~~~~~~~~

fec_stats takes the four result streams in sequence order, the codeword with
seq s from slice s mod 4. It takes one beat a cycle. Each codeword
is assigned to the current interval when its header is merged, and all counts
of that codeword go to that interval.

4.3.2 Lanes, bit errors and bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each error position is mapped to one of 16 FEC lanes by the symbol
distribution of IEEE 802.3, Clause 119, in which codewords A and B are
interleaved. With r = i div 8 and j = i mod 8, position i lies on lane
2j + ((r mod 2) XOR ab_select). ab_select (LANE_CONFIG bit 0) is 0 for a
stream of A codewords and 1 for B codewords.

The bit-error count of an entry is the population count of its value. A burst
is a maximal run of consecutive error positions within one codeword, and a
single error is a burst of length 1. Each burst of length L (1 to 15) is
counted once.

4.3.3 Histograms
~~~~~~~~~~~~~~~~

Four hist_sram macros (u_hist0 to u_hist3) hold the histograms of the current
interval and the 15 before it. The word address is {interval[3:0], bin[3:0]}.
A word holds a 48-bit count in bits 47:0. Bits 63:48 are not stored and read
as 0. In the base revision a count wraps at 2^48. The bins are assigned as
follows.

=====  ===========================================================
SRAM   Bins 0 to 15
=====  ===========================================================
hist0  correctable codewords with n corrected symbols, in bin n
hist1  symbol errors on each lane, bin = lane
hist2  bit errors on each lane, bin = lane
hist3  bin 0 uncorrectable codewords, bins 1 to 15 bursts of that
       length
=====  ===========================================================

Framing and dropped codewords count in no histogram. They have counters of
their own.

4.3.4 Accumulators and sweeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counts first collect in per-bin accumulators in flip-flops. For each SRAM a
sweep visits the 16 bins of the current interval in turn, reading the word and
then writing it back with the accumulator added (two cycles a bin). Each sweep
also has one slot of two cycles for a ring access, which makes 34 cycles a
sweep. At most 34 result beats are merged between two visits of a bin. An
accumulator therefore needs 6 bits, and 9 bits in hist2, where an entry adds
up to 10.

The first write of each bin in a new interval replaces the word instead of
adding to it, and the same holds for interval 0 after a core reset. When no
result has arrived for one whole sweep, all counts are in the SRAMs. An
interval that has not been entered since power-up holds unknown words, and
one not entered since a core reset holds the words from before it. Software
clears such an interval over the ring before it reads it.

A ring read of a histogram word's low half latches the whole 64-bit word, and
the high half is returned from that latch. A ring write stages the low half,
and the write of the high half commits the whole word in the SRAM's next ring
slot. Neither can therefore tear against a sweep. The interface specification
gives the outcome where ring accesses meet sweeps and accumulators.

4.3.5 Intervals
~~~~~~~~~~~~~~~

INTERVAL_LENGTH sets the number of codewords in an interval, counting every
merged codeword including framing and dropped ones, and the interval ends
right after its INTERVAL_LENGTH-th codeword. At 0 the interval advances only
on request. A ring write to INTERVAL_ADVANCE ends the interval at the next
codeword boundary. The merge keeps its own interval pointer, which moves on
modulo 16 at each boundary, and the codeword count and the interval's
symbol-error count start again from 0 with the next codeword. The
symbol-error count runs whether or not the block is armed.

The sweep's pointer, which INTERVAL reads, follows the merge's. An interval
that holds no decoded codeword ends at once, and the sweep's pointer moves to
the merge's at the end of the sweep in progress. After an interval that holds
a decoded codeword, the merge holds decoded headers until the sweep in
progress has ended and then for one flush sweep, which writes all bins into
the old interval, and the sweep's pointer then moves. Decoded headers are
therefore held for 34 to 67 cycles, and an advance takes effect up to about
70 cycles after its write. Framing and dropped headers carry no counts and
are merged meanwhile, in the new interval, and they can end it too. The sweep
then skips the intervals that the merge entered and left within one sweep.
These hold framing and dropped codewords only, and their words read 0 until
the sweep next enters them.

A framing or dropped codeword takes one cycle in the merge, and a decoded
codeword its entries plus 2 cycles, which is 17 cycles at 15 errors, against
25.6 cycles between codewords at the nominal rate. The 8.6 cycles to spare
make up a hold of 67 cycles only over about 8 codewords. An INTERVAL_LENGTH
below about 8 therefore backs up the slices at the nominal rate when the
codewords carry 15 errors each, and the slices then drop codewords for lack
of a free slot. Cut-short codewords, one a cycle at most, never back up.
During a capture the slices have fewer free slots, and two boundaries after
decoded codewords less than 7 codewords apart drop codewords at the nominal
rate (section 5.2).

4.3.6 Triggers
~~~~~~~~~~~~~~

Triggers fire only while ctl_armed is 1, and each cause has an enable bit in
TRIG_ENABLE. The causes are listed below.

=====  ==========================================================================
Cause  Fires on a codeword when
=====  ==========================================================================
0      its corrected symbols reach TH_SYMBOLS (1 to 15, 0 disables the cause),
       which an uncorrectable codeword never does
1      it is uncorrectable
2      its errors take the interval's symbol-error count from below TH_INTERVAL
       to TH_INTERVAL or above, at most once an interval, even where
       TH_INTERVAL is raised after it fired (0 disables it)
3      its longest burst reaches TH_BURST (1 to 15, 0 disables the cause)
=====  ==========================================================================

trig_fire pulses in the same cycle as the codeword's sum_valid, and trig_cause
gives the causes that fired. A cause that fires also sets its sticky bit in
TRIG_STATUS.

frz_seq gives the seq of the latest summary in every cycle, whatever
ctl_armed and TRIG_ENABLE hold, and tells the slices which codewords no later
freeze can reach (section 4.2.1). It changes in the cycle of that summary's
sum_valid and is 0 after a core reset until the first summary. The first
trigger while no capture is active sends frz_valid for one cycle with its own
summary, so frz_seq is then the trigger's seq, and starts a capture. Later
triggers only pulse trig_fire and set sticky bits until ctl_release ends the
capture.
One freeze a capture is enough, and a second would hold three more slots in
each slice and leave one to decode. fec_stats drives frz_valid no later than
16 cycles after the later of two events: its acceptance of the last result
beat of the triggering codeword, and the summary of the codeword before it
in seq order. A result can be accepted into the intake buffer before an
earlier seq has arrived from another slice, and then waits for it.

4.3.7 Release against freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release and a freeze can cross between fec_stats and the slices. To keep
them in step, frz_valid and frz_seq pass from fec_stats to the slices with no
register in the top, and the top drives the slices' ctl_release two cycles
after that of fec_stats. A slice that sees both in the same cycle acts on the
release first and then on the freeze. A release then ends any capture whose
freeze fec_stats sent before it acted on the release, at fec_stats and in the
slices alike, and a later freeze starts a new capture in both. A trigger in
the cycle in which fec_stats acts on the release also starts a new capture.
The interface specification, section 7.4, gives the cycles.

4.3.8 Summary and root clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

fec_stats sends one summary per codeword in sequence order, framing and
dropped codewords included. The interface specification gives its format.

The root clock gate u_root_gate of fec_stats is enabled by the core reset,
res_valid from any slice, ctl_release, a pending ring request or held work.
It closes only after one full flush sweep after the last result, so that no
count stays in the accumulators.

4.4 Register ring
-----------------

The ring carries bytes with a frame flag on ring_clk. Frames enter at the
top's north pins, pass the stops in the order top (position 0), slice 0 to
slice 3 (positions 1 to 4) and fec_stats (position 5), and leave at the north
pins. Each stop delays the ring by one register.

A frame is nine bytes long. It names the stop by a hop count, which each stop
decrements as the frame passes, and the stop that receives 0 answers. A write
is posted, and its frame returns ACCEPTED once the stop has taken it. A read is
split. The request frame starts the access, and a later result frame to the
same stop returns the data with the status READY, or PENDING if the access has
not completed. Each stop takes one access at a time and answers BUSY to a new
one until the last has completed. The interface specification gives the frame
and the status codes.

The stop crosses into its core domain by a toggle handshake. The ring side
latches the address, the data and the direction and toggles a request bit. A
two-flop synchronizer on the partition's ungated clk passes the toggle to the
core side, which presents core_req to the partition's logic until that logic
answers with a one-cycle core_ack (with core_rdata for a read). The core side
then toggles the acknowledge, which a two-flop synchronizer passes back to
ring_clk. The latched values stay stable while the request is pending. A
pending request also opens the partition's root clock gate (core_wake), which
stays open until one cycle after core_ack. The partition answers each access
within 64 clk cycles, ignores writes to unknown addresses and returns 0 for
reads of them.

An access completes within 16 ring_clk cycles after the last byte of its
request frame. The terms are one ring_clk cycle to latch and toggle, 3 clk
cycles of synchronizer, 64 clk cycles for the partition, one clk cycle to
toggle back, 3 ring_clk cycles of synchronizer and one to update the ring
side, about 118 ns in all.

The ring side keeps a read-outstanding flag, which a core reset does not
clear. When a core reset cancels a read before the ring side has seen its
acknowledge, the next result frame to that stop returns IN_RESET once, and
later ones NO_READ. Software then repeats the read. An access to a stop
whose core domain is in reset completes with IN_RESET and does not hang.


5 Performance
=============

5.1 Throughput
--------------

A slice needs 544/P cycles per codeword in the syndrome unit and in the Chien
unit, and no fewer than the solver's 62. The syndrome pass also loses
cycles to write bursts. A burst of 17 beats holds all five SRAMs. At the worst
phase the prefetch buffer holds one row (32/P cycles of work) when the burst
starts, and the registered read adds two cycles. The pass therefore stalls
for 19 - 32/P cycles. Each codeword written into a slice holds its SRAMs once,
a dropped codeword only for its start beat, and in steady state, while each
codeword finds a free slot, a slice takes at most 544/P + 19 - 32/P cycles
per codeword. The block's capacity is then 4 x 5440 bits over that time, and
the PCS input itself is limited to one codeword in 17 cycles (320 Gb/s). A
stream of 212.5 Gb/s brings one codeword every 25.6 ns, which is one every
102.4 cycles for each slice. The figures for the allowed range of P are given
below.

==  ===================  =======================  ==================
P   Stall 19 - 32/P      Worst cycles per         Capacity (Gb/s)
                         codeword and slice
==  ===================  =======================  ==================
6   13.7                 104.7                    208, below need
7   14.4                 92.4                     235
8   15.0                 83.0                     262
12  16.3                 62.3                     320, input limit
==  ===================  =======================  ==================

At P = 8 a slice has 23% margin against the 102.4 cycles. A slot waits for
frz_seq's decision (section 4.2.1), so a slice offered codewords faster than
it decodes them runs out of slots before its decoder does. At the top this happens at P = 7
and 8 under input above the capacity, and at P = 12 only at the slice's own
ports, which may receive a codeword every 17 cycles. The capacities hold for
input up to them.

At P = 8 the reader is granted a row every 4 cycles and keeps at most two
rows, counting the one in flight. When a write burst begins, it therefore
holds 4 to 7 groups of work, set by the phase of the burst's first write
against the last row grant. The pass resumes 19 cycles after the first write
at the earliest, and it loses exactly the cycles that the buffered work does
not cover, as the table below gives. Phase 0 is a first write in the cycle of
a row grant, which the write takes.

=====  ===============  ===========  =========================
Phase  Groups buffered  Stall        Syndrome pass with
                        (cycles)     one burst (cycles)
=====  ===============  ===========  =========================
0      4                15           83
1      7                12           80
2      6                13           81
3      5                14           82
=====  ===============  ===========  =========================

A burst is seen by the slice as cw_load, and its first write is in the cycle
after its first cw_load. A ring word read takes the SRAMs for one cycle, and
it delays the pass by at most one cycle, which the RTL gives but no run
measured.

At the full input rate (one codeword every 17 cycles at the cw port), each
slice receives a burst every 68 cycles. Because 68 is a multiple of 4 and the
stall at phase 1 is 12, phase 1 is the only phase that repeats itself. A pass
that started at another phase, after the ring ran empty, came back to phase 1
within two bursts in run rate-01. Once there, a slice whose syndrome unit
never waits for the solver or for a written codeword starts a syndrome pass
every 80 cycles, and the block decodes 4 x 5440 bits in 80 cycles (272
Gb/s). The syndrome unit waits for the solver only when a Chien pass takes
longer than 80 cycles, which needs more than 12 Chien stall cycles (section
5.2), or when the result queue is full (section 4.2.6). At this rate each
slot also stays in DONE_WAIT until the summary 3 seqs later decides it,
whatever TRIG_ENABLE holds, so codewords are dropped for lack of a slot and
the syndrome unit sometimes waits for a written codeword. In run repair-03,
the workload run with 320 Gb/s offered gave 257.9 Gb/s with 78 of its 512
codewords dropped, and slices 0 to 3 took 79.6, 84.8, 83.4 and 81.2 cycles
per decoded codeword. At the sum port the spacing of one slice's summaries
also varies with each codeword's latency terms (section 5.2) and with the
merge order. Other burst spacings give other phases, and a slice whose
syndrome unit waits for nothing then keeps within the bound of 83 cycles.

The testbench's workload run measures each slice's rate from its decoded
summaries over seqs 64 to 511. A summary's delay after its syndrome pass was
seen to vary by up to about 122 cycles within the workload, but it never
falls below the pipeline's fixed part, which a summary that waited for
nothing reaches. The rate is therefore taken between the least delayed
summary in the first quarter of the window and that in the last quarter,
each found against a pass every 80 cycles, and not between the window's
first and last summaries. With the two D decoded summaries apart, the rate
must be no faster than 80 - 80 / D cycles, an allowance of one pass that is
the test's choice. The verification plan, section 3.1, gives its upper
bound.

The figures below come from run rate-01. A probe bench sent the 512
codewords of the testbench's workload run back to back into the top and
traced slice 0 over its passes 9 to 96, before and after the changes listed
in section 1.3. The last three rows are the testbench's own figures.

================================================  ==========  ==========
Figure                                            Before      After
================================================  ==========  ==========
cycles per syndrome pass, slice 0                 85.3        80.1
write bursts that stall the pass, per pass        1.26        0.99
write stall per pass (cycles)                     14.3        12.0
syndrome unit waiting for the solver, per pass    3.0         0.0
(cycles)
workload run, FIGURE throughput_gbps              248.3       263.7
workload run, codewords dropped of 512            100         74
trigger run, FIGURE slice_cycles_per_codeword     80.1        78.5
================================================  ==========  ==========

The workload run's throughput counts from the first beat to the last summary,
so it includes the filling of the pipeline and the drain at the end. The
testbench's workload run measures the decode rate and prints it as FIGURE
throughput_gbps, against the specification's minimum of 212.5 Gb/s.

With the two-row buffer P must be at least 7. Synthesis of fec_slice at SS
with RVT cells gave the figures below, with the SRAMs in the area.

==  ======  =========  ============
P   Cells   Registers  Area (um2)
==  ======  =========  ============
7   36,888  5,887      7,040
8   36,796  5,761      7,026
==  ======  =========  ============

P = 8 comes nearest to the planned 24,000 cells within the range of 7 to 12.
P = 6 would need a four-row buffer, which is not built, and P = 10 and 12
missed 1 GHz in a trial synthesis of the decoder alone.

5.2 Latency, freeze window and capture
--------------------------------------

Latency is counted in clk cycles at the top's ports. Cycle 0 is the cycle in
which a codeword's last (17th) beat is on cw_data with cw_valid, so that the
rising edge at its end takes the beat. The latency L is the number of the
cycle in which the codeword's summary is on sum_data with sum_valid, so that
a receiver takes the summary at the rising edge L cycles after the one that
took the last beat.

A codeword is isolated when the summary of the codeword before it has left
the sum port by cycle 0, no ring access reaches its slice from cycle 0 on,
and no interval change is pending in fec_stats. The latency of an isolated
codeword is exactly::

    L = 226 + N + X

N is the number of error entries in its summary, 0 for an uncorrectable
codeword. X is the delay of the end of its Chien pass by the root queue,
which the positions of the locator's roots set as given below. The steps of
the pipeline are listed below, each with the cycle in which it ends.

=====================================================  ================
Step                                                   Ends in cycle
=====================================================  ================
port register, distributor stages and beat copy, the   4
last beat at the slice's cw_load
slice beat register, the last beat written             5
row fetch and 68 groups, the last group in the         78
syndrome unit
syndromes taken by the solver                          79
30 iterations, locator taken by the Chien unit         140
Chien pass, end record issued to the divider           210 + X
divider, result queue, merge, analysis and summary     226 + N + X
register
=====================================================  ================

Group g of the Chien pass holds positions 8g to 8g + 7. Cycles are counted
from the cycle in which the Chien unit takes the locator as c = 0. The unit
evaluates group 0 in cycle 1, and then one group a cycle, but it stalls in
every cycle in which Q + r - min(Q, 1) > 7. Q is the number of roots in the
root queue at the start of the cycle, and r is the number of roots in the
group evaluated in the cycle before (0 after a stall). At the end of each
cycle those r roots enter the queue, and one root leaves it for the divider
if Q > 0. The end record is issued in the first cycle with Q = 0 that comes
at least two cycles after the cycle that evaluated group 67, and X is that
cycle less 70. The roots are the error positions of a correctable codeword.

For roots at positions p(1) < p(2) < ... < p(N) in groups g(k) = p(k) div 8,
with S stall cycles in all and s(k) of them before group g(k) was evaluated,
this gives::

    X = max(S, g(k) + s(k) + N - k - 66 for k = 1 to N)

Without stalls, which need more than 7 roots in the queue, S and every s(k)
are 0. X is at most 14 for 15 roots or fewer, so an isolated correctable
codeword takes 226 to 255 cycles. The examples below were measured in run
rate-01 and agree with the rule. 99 codewords with 0 to 15 errors in that
run, in all four slices, met the formula with no exception.

========================  ==  ==  ==  =====
Root positions            N   S   X   L
========================  ==  ==  ==  =====
none                      0   0   0   226
any one of 0 to 535       1   0   0   227
536 or 543                1   0   1   228
414, 417, 426             3   0   0   229
0 to 7                    8   1   1   235
520 to 527                8   1   6   240
0 to 14                   15  7   7   248
100 to 114                15  6   6   247
528 to 542                15  1   14  255
529 to 543                15  0   14  255
========================  ==  ==  ==  =====

An uncorrectable codeword has N = 0. Its roots are those of the locator
that the solver found, at most 15, so its latency is 226 to 240 cycles. The
eight uncorrectable codewords of run rate-01, with 16 to 20 random errors,
each took 226 cycles.

Under back-to-back input a codeword also waits for the syndrome passes of the
codewords written before it in its slice, up to six of them, it may share
the root queue with the codeword before it, and its result may wait for the
merge. These terms are not exact. In the probe of run rate-01, with the
workload's codewords sent back to back, the latency of decoded codewords ran
from 240 to 379 cycles, against 240 to 427 before the changes of section 1.3.

The freeze window runs from frz_seq - 3 to frz_seq + 8, so a codeword s lies
in the window of a trigger T when T - 3 <= s <= T + 8. Triggers are decided
in seq order at their summaries, and frz_seq shows each decision in the cycle
of its frz_valid. Once frz_seq is 3 past s, every trigger that could hold s
has therefore been decided, and the slice has acted on any freeze among them
before the slot can be taken. Until then the writer leaves the slot alone,
whatever the input rate, the merge's speed, INTERVAL_LENGTH, ARMED,
TRIG_ENABLE or a capture. Every decoded codeword of a window is therefore in
its ring when the freeze arrives, also for a cause enabled or ARMED set while
codewords flow and for a freeze soon after a release, and a FREE slot is
never in the window of a later freeze.

A window holds three slots in each slice wherever it lies around its
trigger, but the number of its codewords before the trigger sets the decision
distance and with it how long every slot is occupied. Take b(s) as the cycle
of the last beat of codeword s at the top's ports, with one codeword every t
cycles. The cw_start of s reaches its slice in cycle b(s) - 12, and the slot
of s can be taken again from the summary of s + 3, in cycle b(s + 3) + L(s +
3). A slice receives every fourth codeword, and during a capture it keeps
decoding in its four slots that are not held, so codeword s + 16 finds a
slot while

    L(s + 3) <= b(s + 16) - 12 - b(s + 3) = 13t - 12

At the nominal rate (t = 25.6) that is 320.8 cycles. At P = 8 an isolated
codeword takes 226 to 255 cycles, and a codeword after one interval boundary
up to about 314, since the merge then holds decoded headers for 34 to 67
cycles (section 4.3.5), so a capture at the nominal rate drops nothing. Two
boundaries after decoded codewords less than 7 codewords apart raise L to
about 372 cycles, and a capture then drops one codeword in each slice. That
needs INTERVAL_LENGTH below 8 or an INTERVAL_ADVANCE soon after another
boundary. At P = 7 an isolated codeword takes about 20 cycles more, and one
boundary during a capture can drop a codeword in each slice. Outside a
capture the seven slots allow L up to 25t - 12, 628 cycles at the nominal
rate. The same count with the window [T - 7, T + 4] of release 1.6 gave 9t -
12 = 218 cycles, below every codeword's latency, so that window could not be
held whole at the nominal rate.

At the 1.2 GHz grade t is 30.72 cycles, and the bound during a capture is
387 cycles, which two close boundaries keep to. Above the nominal rate a capture drops codewords once the slots run short,
and a dropped codeword is in no window (section 4.2.2).

After the input stops, all summaries leave within 1,000 cycles of the last
beat, plus one cycle for each framing or dropped codeword and 67 cycles for
each boundary after a decoded codeword that the merge has not passed when the
input stops. A slice holds at most seven codewords, and the last of them
waits for six syndrome passes (6 x 83 = 498), then takes its own pass, the
solver, the Chien pass with the divider and the merge (83 + 62 + 96 + 16),
about 760 cycles.

6 Timing
========

6.1 Corners and margins
-----------------------

Timing is closed at the corners and with the margins below. Scan flops, clock
gates, OCV and uncertainty are included in all paths.

=================================  ==================================================
Item                               Value
=================================  ==================================================
setup corner                       SS, 0.63 V, 100 C
hold corners                       SS, and FF at 0.77 V, 0 C
on-chip variation                  5% derate, early and late, on cells and nets
macros with only a typical view    10% derate
clock uncertainty                  30 ps setup, 8 ps hold
clock-domain crossings             set_max_delay of 1 ns without clock latency and
                                   a false path for hold, no clock groups
=================================  ==================================================

6.2 Critical paths
------------------

The paths below are planned for one cycle at SS.

====================  ===========================================================
Path                  Logic
====================  ===========================================================
solver discrepancy    16 GF(2^10) multipliers and a 16-input XOR tree
solver update         two multiplies and an add per coefficient, 32 multipliers
syndrome and Chien    P x 30 constant multipliers summed per accumulator
histogram increment   read register, 48-bit add, SRAM write data
ring SRAM read        macro output to a register beside the macro
====================  ===========================================================

A general GF(2^10) multiply takes 4 to 5 XOR levels, within a budget of 12 to
14 XOR2 or NAND2 levels between flip-flops at SS. A maximum delay of 830 ps
holds the hist2 increment path, so that it keeps the setup slack that the
saturation logic of the functional ECO needs (section 11).

6.3 Top-level port budgets
--------------------------

The budgets at the top's pins count from the mean clock arrival at the port
registers, and each port register sits beside its pin. Inputs are driven by
BUFx2_ASAP7_75t_R and each output carries 10 fF. The budgets are given below.

===================  =====  =====================  ===================
Ports                Mode   Input delay            Output delay
===================  =====  =====================  ===================
cw_*                 func   0 to 400 ps
sum_*, trig_*        func                          0 to 500 ps
ring_*               func   0 to 4 ns              0 to 4 ns
scan_*, ring chains  func   0 to 4 ns              0 to 4 ns
scan_*, clk chains   func   0 to 200 ps            0 to 200 ps
all ports            shift  0 to 4 ns              0 to 4 ns
===================  =====  =====================  ===================

rst_n and ring_rst_n are asynchronous at the pins and are bounded by a
maximum delay of 1 ns without clock latency, with no hold check. The chains
are not shifted in func mode, but their end registers still drive the scan
pins. The clk chains of the north slices end about 280 um from the south
pins, so their ports take 200 ps outside in func mode.

6.4 Partition port budgets
--------------------------

A partition output comes from a flip-flop, and a partition input goes
into a flip-flop through at most about two gates. A path between partitions
is shared out over the 1,000 ps period as below.

==============================================  ======  =====
Part of the path                                Share   ps
==============================================  ======  =====
driving partition, flip-flop and port buffer    0.20    200
channel over up to 300 um, with partition skew  0.40    400
receiving partition, two gates and setup        0.20    200
setup uncertainty                                       30
spare                                                   170
==============================================  ======  =====

A partition output therefore leaves 0.6 of the period for the channel and the
receiving partition, and an input arrives after 0.6 of the period spent in the
driver and the channel. The partitions are constrained as below, which leaves
each of them 400 ps inside a port path, twice its share. The top times the
whole path with the partitions' timing models, where a partition that uses
more than its share shows.

=================  ======  ===========================  ===========================
Ports              Mode    Input delay                  Output delay
=================  ======  ===========================  ===========================
clk ports          func    0 to 600 ps (0.6 x 1 ns)     0 to 600 ps (0.6 x 1 ns)
ring_clk ports     func    0 to 6 ns (0.6 x 10 ns)      0 to 6 ns (0.6 x 10 ns)
all other ports    shift   0 to 6 ns (0.6 x 10 ns)      0 to 6 ns (0.6 x 10 ns)
rst_n, ring_rst_n  both    0 to 600 ps
gate inputs        func    0 to 300 ps
slice res_valid    func                                 0 to 700 ps
=================  ======  ===========================  ===========================

The gate inputs are rst_n, res_valid and ctl_release of fec_stats. Where two
rows name a port, the later one holds in func mode.

The inputs of fec_stats that open its root clock gate (res_valid of each
slice, ctl_release and rst_n) reach the gate's enable, whose clock arrives
about 250 ps ahead of the mean arrival at the partition's registers. With
the general budget the enable logic had 49 ps and missed by 84 ps after
routing. These inputs come from flip-flops across the 9.216 um channel or
beside the partition, so they take 300 ps outside in func mode, and the
slice's res_valid leaves within 300 ps of its mean arrival (an output delay
of 700 ps). The top still times the whole path with both partitions'
models.

Each partition reset also feeds the other domain's synchronizer in the ring
stop, a crossing bounded to 1 ns. rst_n and ring_rst_n therefore take 600 ps
in both modes, and ring_rst_n does not get the 6 ns of the other ring_clk
ports. The minimum delay of 0 makes the hold check at a partition port
independent of the other side. In the derivative, fec_stats' summary and
trigger outputs take a minimum delay of -55 ps instead (section 13.8).

6.5 Clock-domain crossings
--------------------------

Only the ring stops and the reset synchronizers cross between clk and
ring_clk. The schemes are listed below.

=====================================  ========================================
Crossing                               Scheme
=====================================  ========================================
rst_n, ring_rst_n pins                 reset_sync, two flops on its clock
reset of the other domain in a stop    sync_bit, two flops
request toggle, ring to core           sync_bit on the ungated clk, with
                                       address, data and direction held stable
acknowledge toggle, core to ring       sync_bit on ring_clk, with core_rdata
                                       held stable in the core half
=====================================  ========================================

6.6 Clock structure and insertion delay
---------------------------------------

The core clock enters on the west edge. A top-level trunk feeds each
partition's clk pin and the top's own registers, balanced so that registers in
all partitions and in the top see about one insertion delay, within the spread
bound given below. In each
partition the clock passes the root clock gate first, so that an idle slice or
an idle fec_stats stops its whole tree. Registers with a common enable share
further clock gates.

The insertion delay from the clk pin to any register is at most 595 ps at SS,
to balance with the PCS. It is split as at most 240 ps from the pin to a
partition's clk pin and at most 320 ps inside a partition, with 35 ps spare
(240 + 320 + 35 = 595). ring_clk has no insertion target, and its tree is
built for skew alone.

The trees are built from LVT buffers. With RVT buffers a slice's tree took
about 330 ps across its 282 um, the top's trunk about 290 ps to fec_stats'
clock pin 300 um east of the top's, and the flat insertion delay came out at
610 ps. With LVT buffers it is 492.4 ps at most at SS, with the partitions'
clock pins at 208 to 223 ps and at most 270 ps inside a partition (run
checks-05). The split above is met. fec_stats' own tree takes about 195 ps,
against about 250 ps in a slice, so two LVT delay buffers at its clock port
bring its registers level with the slices'. Both clock pins face the channel between
slices 1 and 2, so that the trunk runs straight along it to fec_stats.

A spread between the trees harms only the paths that cross between them,
which pass a partition port. Timed flat with ideal clocks, these paths keep a
margin M: the least hold slack at FF, and the least of setup and hold slack
at SS. A path whose ends lie S apart, with the 5% derates late on one end and
early on the other, loses at most S + 0.1 x A, where A is the largest
arrival. The spread between the earliest and the latest register of clk is
therefore bounded at each corner by

    S <= M - 0.1 x A

which the project's insertion-delay check computes from the flat netlists at
both corners, over the paths of clk alone. The figures of run checks-05 are
given below.

======  ==========  =======  =========  ==============
Corner  M           A        Bound      Spread
======  ==========  =======  =========  ==============
SS      104.4 ps    492.4    55.2 ps    40.7 ps
FF      47.0 ps     294.8    17.5 ps    32.1 ps
======  ==========  =======  =========  ==============

Both spreads lie under the first aim of 50 ps, and the bound at FF is missed.
Release 1.3's base keeps this miss, and the derivative's budgets are drawn up
to meet the bound (section 13.8). The recovered base of release 1.4 meets it
at both corners with the derivative's hold allowance (section 15.5). M is set by the routed hold repair, which puts less
delay on the paths from fec_stats to the top once its registers are level
with the rest, so M fell with the spread (from 95.1 to 47.0 ps at FF). The
bound therefore rests on the hold repair rather than on the trees. Flat
timing with propagated clocks passes through every partition port at both
corners.

The top's routed repair balances the tree after routing. The tree builder
balances a partition's clk pin like a register, so a pin that it makes later
than 240 ps first moves up its branch to the nearest buffer input that
leaves the split a delay step of margin. A register of the top that is more
than 15 ps earlier than the top's mean gets a delay buffer ahead of the
largest subtree of early registers, a round at a time, and a partition's clk
pin gets a delay buffer while that brings its registers no later than the
top's mean and keeps the pin within 240 ps. Each partition's
views record the mean insertion delay of its registers behind the clk pin,
which the top reads. Routed, the trunk had reached the port registers beside
fec_stats about 64 ps before the others, which the placement estimate did
not show, and the port registers now stay within the 50 ps that integration
relies on. Flat timing closes with +87.4 ps of setup slack at SS and
+5.3 ps of hold slack at FF (run checks-05).

6.7 Timing at placement
-----------------------

The partitions have been placed from their current netlists and timed at SS
with the margins of section 6.1, ideal clocks and estimated wires. No clock
tree has been built and nothing has been routed, so hold is not yet
meaningful. The worst setup slack of that placement is given below.

=========  ====================  =====  ==========
Level      Worst setup slack     TNS    SLVT cells
=========  ====================  =====  ==========
fec_slice  +60.2 ps              0      0%
fec_stats  +58.4 ps              0      0%
=========  ====================  =====  ==========

The top is placed against the views of these partitions, and its figures are
recorded with its placement run.


7 Power
=======

7.1 Idle and the power target
-----------------------------

The block is idle when it is disarmed (ARMED = 0) with no valid input
(cw_valid = 0). In idle, standard-cell power must be at most 15% of that at
full load, because the tester must idle unused ports. Full load is the
nominal-rate phase of the workload run. Both figures come from the routed
netlist with the activity of the testbench's idle and workload runs.

In idle all root clock gates are closed once fec_stats has made its last
flush sweep. What still runs is the clock trunk up to the root gates, the
ungated logic in each partition (gate enables, synchronizers, the core side
of the ring stops), the ring_clk tree and the top's own registers. The beat
registers of the distributor's two stages and of the four copies (about 2,000
flip-flops) load only with a valid beat and sit behind the six clock gates of
section 4.1, because clocking them in each cycle would use up a large share
of the idle budget. The port registers take every edge.

7.2 Power grid and IR drop
--------------------------

The partitions use M1 and M2 rails with M5 and M6 straps, and their supply
pins are on M6. The top adds M7 straps across the partitions, joined to their
M6 pins, and a supply ring in its bands. The partitions' grid halo cuts the
top's regular M5 straps within 1.5 um of a partition, so the top adds an M5
strap of each net it lost just inside the row ends beside the west edges of
the slices and of fec_stats, which took its drop from 0.75% to 0.37% in run
ir-01. The static IR-drop limit of 3% per rail is shared as 1% inside a
partition and 2% at the top, since the drops add. The analysis assumes 2 mW
for each active 128x64 SRAM and 3 mW for each active 256x64, at the
workload's activity. The top's grid is fed at points about 50 um apart on
its M7 straps, which stand for the chip grid above.

7.3 Threshold voltages
----------------------

At most 35% of the cells at any level are SLVT. Flip-flops are RVT. The
clock buffers are LVT, against the plan's RVT, because RVT trees missed the
insertion delay of section 6.6 by 15 ps. Repairs in the layout may use LVT
cells as well. In run checks-02 no cell was SLVT, about 4% of a slice's
cells were LVT, and idle power stayed at 1.7% of the workload's.


8 Floorplan
===========

8.1 Outline
-----------

The partition outlines were set from the first synthesis of each level.
Utilization counts standard cells and macros over the core, and in the base
it starts at 46% in a slice and 52% in fec_stats. Section 13 gives the
derivative's outline and starting figures. The swap of DFFHQNx1 (0.2916 um2)
for SDFHx1 (0.3645 um2) adds 0.0729 um2 for each flip-flop. Each core has a
margin of 1.08 um (four rows) on every side. The outlines follow from the
figures below.

========================  ========================  ========================
Item                      fec_slice                 fec_stats
========================  ========================  ========================
cells, registers          39,868, 5,603             8,640, 1,915
standard-cell area        5,570.8 um2               1,150.3 um2
scan swap                 +408.5 um2                +139.6 um2
macros                    5 x 361.2 = 1,805.8 um2   4 x 702.2 = 2,809.0 um2
utilization               46%                       52%
core needed               16,924 um2                7,882 um2
core                      280.080 x 59.400 um       28.998 x 271.890 um
outline                   282.240 x 61.560 um       31.158 x 274.050 um
========================  ========================  ========================

The slice core is 220 rows high, the height at which the die comes out at
1.2:1, and its width follows from the area. The first routing of the top
needed a wider west strip (section 8.2), so the slice was narrowed from
287.424 um to 282.24 um and the die kept its outline. The slice core then
needs 46.8% for the cells of the first synthesis. fec_stats spans the height
between the bands and is narrow because its logic came out at less than half
its planned size. The slice's current netlist (section 1.2) is smaller, with
5,726 um2 of standard cells after the swap. Its placement (section 6.7) fills
the core to 46% with the buffers of timing repair, and that of fec_stats
fills its core to 54%.

Partition origins sit on multiples of 0.576 um in x and 0.192 um in y, where
the partitions' pins meet the top's tracks, and this sets the channels. The
die is built up as below.

==================  ===============  =====================
Item                Width (um)       Height (um)
==================  ===============  =====================
west strip          13.824
slices              282.240          4 x 61.560
channels            9.216            3 x 9.288
fec_stats           31.158
bands               5.00 (east)      4.99 (south) + 5.42
                                     (north)
die                 341.44           284.52
==================  ===============  =====================

The five partitions take 79,314 um2 of the die's 97,146 um2, and the top's
strip, bands and channels the other 17,832 um2.

8.2 Regions
-----------

Data flows from west to east. The regions are placed as below.

===================  ==========================================  =====================
Region               Place                                       Size (um)
===================  ==========================================  =====================
top, west strip      along the west edge                         13.824 x 284.52
top, bands           along the north, south and east edges       4.99 to 5.42 wide
slices 0 to 3        one column, slice 0 at the north            282.240 x 61.560 each
fec_stats            east of the slices, between the north and   31.158 x 274.050
                     south bands
channels             between the slices, and beside fec_stats    9.288, and 9.216
===================  ==========================================  =====================

A channel is at most 12 um wide. The west strip holds the port registers,
the distributor and the four registered copies of the beat, each beside its
slice. Each copy takes the whole beat, so about 1,000 nets run north and
south in the strip beside a slice. At 8.64 um the strip had 738 tracks across
that run and global routing overflowed, so it is 13.824 um wide. Rows stop
1.62 um from the partitions' west and east edges, where the top's M6 straps
end short of the partitions' M6 pins. Each slice takes its beats on its west edge and sends results from its
east edge across the channel to fec_stats, which sends summaries and triggers
to the east pins. Inside a slice the five ring SRAMs stand in three columns
at the west end, and the syndrome unit, the solver and the Chien and Forney
unit follow eastward. Inside fec_stats the four histogram SRAMs form one
column on its east side, with the update logic to their west. No partition
touches the die edge, so that each pin has a port register beside it in the
top.

8.3 Pins and layers
-------------------

The top's pins are placed by edge as below.

======  ===========================================================  =====
Edge    Pins                                                         Layer
======  ===========================================================  =====
west    clk, rst_n, cw_data, cw_valid, cw_start (324)                M6
east    sum_data, sum_valid, trig_fire, trig_cause (70)              M6
north   ring_clk, ring_rst_n, ring_in_*, ring_out_* (20)             M7
south   scan_en, scan_in, scan_out (169)                             M7
======  ===========================================================  =====

Pins on the west and east edges need a horizontal layer and those on the north
and south edges a vertical one. Partitions route on M1 to M6, with their pins
on M6 on the west and east edges and on M5 on the north and south edges. The
top routes up to M7 and crosses a partition only on M7, which is vertical.
The east pins and their registers therefore sit in a band of the top's own.
The partitions' pins are placed by edge as below.

======  ===============================  ====================================
Edge    fec_slice                        fec_stats
======  ===============================  ====================================
west    clk, rst_n, cw_*, scan_*         clk, rst_n, frz_*, ctl_*, and the
                                         res_* of each slice facing that slice
east    res_*, frz_*, ctl_release        sum_*, trig_*
north   ring_clk, ring_rst_n, ring_in_*  ring_clk, ring_rst_n, ring_out_*
south   ring_out_*                       ring_in_*, scan_*
======  ===============================  ====================================

8.4 Macro placement
-------------------

The pins of both SRAM macros are on their west edge on M4. A macro is
therefore placed only in R0 (pins west) or MY (pins east), with its pin edge
facing the logic that uses it. The ring SRAMs are placed in MY, facing the
syndrome unit to their east, and the histogram SRAMs in R0, facing their
update logic to their west. Rows stop 2 um from each macro, and a strip 4 um
deep in front of each pin edge is filled to at most half density. The strip
keeps room for the hold buffers that the macros' hold time needs, about five
buffers an input.


9 Memories
==========

Each memory is a single-port ASAP7 fake RAM behind a wrapper. The simulation
models are written in this project, because the kit ships only an empty stub
for the 128x64 macro. The memories are listed below.

==========  ===============  ==============  ===============  ==============
Wrapper     Macro            Size (um)       Count            Use
==========  ===============  ==============  ===============  ==============
ring_sram   fakeram7_128x64  16.72 x 21.6    5 a slice, 20    codeword ring
hist_sram   fakeram_256x64   16.72 x 42.0    4                histograms
==========  ===============  ==============  ===============  ==============

Both are synchronous and read first. A read returns the old content in the
cycle after the access, and each read is registered at the macro. The content
at power-up is unknown.

The macros' timing views are typical only, with 218 ps from clock to output
and 50 ps of setup and hold. Standard cells are about 1.5 times slower at SS
than at typical, and paths through a macro are planned with 330 ps from clock
to output and 75 ps of setup. Any timing figure that rests on these views is
an estimate, and is marked so where it is reported.


10 Test
=======

All flip-flops are scan flops. The flow swaps the flip-flops for scan flops
after the floorplan and stitches the chains by location after the first
global placement. The scan ports are in the RTL at each level, where scan_out
is tied to 0 until stitching. The chains of each level are listed below.

==============  ======  =================  ==============
Level           Chains  Chain 0            Chains 1 on
==============  ======  =================  ==============
fec_slice       16      ring_clk flops     clk flops
fec_stats       12      ring_clk flops     clk flops
dunite_fec own  8       ring_clk flops     clk flops
==============  ======  =================  ==============

A chain holds at most 400 flip-flops and does not mix clk and ring_clk. A
slice has about 5,700 flip-flops on clk, which need 15 chains. No chain ends
on the first stage of a synchronizer, so that no scan output is driven by a
flop that can go metastable. In shift mode scan_en opens each clock gate
through its test enable.


11 ECO provisions
=================

The functional ECO makes the per-lane bit-error counts in hist2 saturate at
2^48 - 1 instead of wrapping, and sets a sticky overflow flag per lane, which
is readable in ECO_OVERFLOW (fec_stats, address 0x000F, bits 15:0). The change
is about 70 gates and a few flip-flops on the increment path between the
histogram SRAMs' read register and their write data. The revision with the
change is the second stepping. Both steppings are delivered.

11.1 Base revision
------------------

The base revision provides for the change now. ECO_OVERFLOW reads 0, and bits
63:48 of a histogram word read 0. The hist2 increment path keeps at least
150 ps of setup slack at SS with the hooks below in it, which the constraints
hold as a maximum delay of 830 ps (section 6.2). The fec_stats layout carries
the cells below for the change, all of them put in before global placement.

============  ============================  ==================================
Item          Cells                         Place
============  ============================  ==================================
hooks         64 OR2x2, one TIELOx1 each    beside its register
taps          85 BUFx2                      beside the net of its signal
spare region  186 cells, 37 tie cells       fixed, 19 rows west of hist2
============  ============================  ==================================

A hook stands in front of the D pin of each of hist2's 48 write data
registers (u_update2.write_data, hooks eco_hook_write_0 to 47) and of the read
data registers u_registers.core_rdata[15:0] (eco_hook_read_0 to 15). Its
first input takes the register's old D net and its second input is tied low
by its own tie cell (eco_hook_tie_*). The second stepping forces a register
by moving that input onto a patch net, so the delay of the hook is paid in
the base.

A tap (eco_tap_*) is a buffer on each signal that the patch reads, with its
output open. The second stepping reads every signal from its tap, so no net
of the base's logic gains a load or a wire. Without the taps, the wires from
the address registers to the region broke the slew limit, and the load on
the word registers took 64 ps from the increment path (run eco-02).

Hooks, taps, their tie cells and the nets that these drive are dont_touch,
so that repair neither sizes, swaps nor removes them. The cells of the spare
region (spare_region_*) are fixed but not dont_touch. Their tie nets are
dont_touch, because repair would otherwise give every tied input a movable
tie cell of its own.

The region lies at the west end of the rows level with hist2's write data
pins, where u_update2 is placed. It is stocked from the patch itself, which
the layout runs once in a counting mode: every master that the patch uses,
hooks aside, in its count plus a quarter rounded up, and the 16 flip-flops in
their own count. The masters take turns along each row, and each row has its
own tie cells. NAND inputs are tied high and all others low, the flip-flops'
clock, data, scan input and scan enable included. The stock is listed below.

====================  =====  =====
Master                Patch  Stock
====================  =====  =====
NAND2x1_ASAP7_75t_R   24     30
AND2x2_ASAP7_75t_R    19     24
AOI21x1_ASAP7_75t_R   16     20
NOR2x2_ASAP7_75t_R    16     20
SDFHx1_ASAP7_75t_R    16     16
OR4x1_ASAP7_75t_R     12     15
NOR2x1_ASAP7_75t_R    9      12
AO21x1_ASAP7_75t_R    8      10
INVx1_ASAP7_75t_R     7      9
AND4x1_ASAP7_75t_R    6      8
BUFx4f_ASAP7_75t_R    4      5
NOR3x1_ASAP7_75t_R    2      3
AND3x1_ASAP7_75t_R    1      2
AND3x2_ASAP7_75t_R    1      2
AO22x1_ASAP7_75t_R    1      2
INVx2_ASAP7_75t_R     1      2
NAND2x2_ASAP7_75t_R   1      2
OR2x2_ASAP7_75t_R     1      2
OR3x1_ASAP7_75t_R     1      2
total                 146    186
====================  =====  =====

The region takes the place of the room for about 100 cells that release 1.0
kept around the increment path, which legalization could not use. The strip
in front of hist2's pins stays as in front of every SRAM, for the hold
buffers at the macro's pins and because the floorplan check expects one
strip a macro, and the region lies west of it.

The base layout records the clock leaf and scan chain that the flags will
join. The leaf is the one of the gated core clock whose buffer lies nearest
the region's flip-flops, and the flags follow the register on that leaf
nearest them whose chain stays within 400 flip-flops with 16 more.

11.2 Second stepping
--------------------

Each visit of a hist2 bin in a sweep forms the sum of the word read and the
bin's accumulator (section 4.3.4). Where that sum exceeds 2^48 - 1, the word
written is 2^48 - 1 and the lane's bit of ECO_OVERFLOW is set. Bin n of hist2
is lane n, so bit n belongs to lane n. A word at 2^48 - 1 stays there while
counts arrive, and a visit whose sum does not exceed 2^48 - 1 writes the sum
as in the base revision. The other SRAMs still wrap.

The rules below complete the behaviour. The interface specification gives the
outcome where ring accesses meet these updates.

* A sum of exactly 2^48 - 1 is written and does not set the flag.
* The flag is sticky. Only the core reset clears it. The ring reset, a read of
  ECO_OVERFLOW, a write to it, an interval boundary and a ring write of a
  histogram word leave it unchanged.
* The first visit of a bin in a new interval replaces the word by the
  accumulator (at most 511), so it neither saturates nor sets a flag. The
  flush sweep at an interval boundary adds to the old interval's words and
  saturates like any other sweep.
* A ring write (preset) of a hist2 word sets no flag, whatever its value. The
  next visit of the bin adds its accumulator to the preset value and
  saturates from there.
* A core reset clears every flag and leaves the histogram words as they are.

The flags are 16 flip-flops on the partition's gated core clock. A flag is set
in the cycle in which the bin's sum is loaded into the write data register, so
it can be set only while a sweep runs, when the root clock gate is open.

11.3 ECO flow
-------------

The second stepping is the base's final fec_stats layout with the change
wired in metal by a script, and its RTL change is a patch that the build
applies to a copy. Each gate of the patch takes the free spare of its master
in the region nearest the place it serves, reads its signals from the taps
and drives a new net. The hooks' tied inputs move onto the patch nets. The 16
spare flip-flops become the flags, with their clock on the recorded leaf and
their scan input and scan enable in the recorded chain. No cell is added,
moved, resized or removed, and the fill stays as the base has it. The wires
of every net whose pins changed are removed and routed again incrementally.
The routed repair and final steps of the second stepping repair nothing and
place no fill, and the repair step fails on any miss that only cells could
mend.

Each flag takes scan_en from a net of the scan-enable tree. Among the
enable nets of the registers on the flag's leaf, it takes the one with the
fewest loads whose slew at SS, estimated with the flag on it, stays within
85% of the limit. Where none does, the flag takes the net of the nearest
register beyond the leaf that does. The estimate scales the base's worst
slew at the net's loads with the driver's load, to which each flag adds its
pin and the wire from the nearest pin of the net. On the nine nets that the
flags take in the three products' layouts, it lay between 9% below and 0.2%
above the routed slew, so the budget leaves 15% of the limit for it (run
eco-04). Load count alone is not enough, because a net with few loads can
hang from a weak buffer on a long trunk. In the derivative's layout the
leaf's net with the fewest loads is driven by a BUFx2 over 63 um of trunk to
five tree buffers, and with all 16 flags on it 30 pins broke the slew limit.

The patch is built by query rather than copied from the resynthesized
netlist, whose cones of the hist2 write data and of the ring read data reach
back into the accumulators and the whole register read multiplexer. The
carry out of the 48-bit sum is formed again from the read register and the
accumulator's take, because synthesis merged the adder into the load
multiplexer. While a saturating sum is loaded, every write data bit is forced
to 1 through its hook. The flags are read into bits 15:0 of the ring read
data under the decode of address 0x000F.

The sign-off configuration of the second stepping freezes ports, pins, pin
order, outline, the clock tree (with the flags as new sinks), placement and
the base layers against the base's final layout. Its goals are no cell added
and none moved, within the bound of 300 cells added or moved. The changed
netlist is proved equivalent to the resynthesized patched RTL. The flags keep
their spare names in the layout, because a renamed cell counts as removed
and added, so the project's own equivalence check reads a copy of the
netlist that gives them the RTL's names.

Run eco-02 wired 146 spares and the 64 hooks, added and moved no cell and
routed 333 nets again. The flags joined chain 3, which grew from 167 to 183
flip-flops. Its sign-off figures at SS are compared below.

=================================  ==========  ==========
Figure                             Base        Second
                                               stepping
=================================  ==========  ==========
cells added, moved                 -           0, 0
hist2 increment path setup         +129.4 ps   +109.2 ps
ring read data 15:0 setup          +151.9 ps   +136.7 ps
worst setup, fec_stats             +108.8 ps   +105.0 ps
=================================  ==========  ==========

11.4 Revision field
-------------------

Bits 7:0 of the top's ID register give the stepping, 0x01 in the base
revision and 0x02 in the second stepping. Each bit comes from a revision cell
(top_revision_cell in top_registers), which holds one TIEHIx1_ASAP7_75t_R and
one TIELOx1_ASAP7_75t_R. A parameter connects one tie to the cell's value
output and the other to its complement output, and the read logic takes the
bit as value AND NOT complement. Swapping the two connections in metal flips
the bit.

Both outputs are used so that each tie drives a load in both steppings. A tie
with an open output could be removed by synthesis or repair, and sign-off's
frozen comparison may not count it as a cell, so moving a single connection
would read as one cell added and one removed. With both connections moved no
cell changes, and a bit with only one of them moved reads 0.

The field must not be folded into the read multiplexer, or the ties would
drive nothing that software reads. Synthesis therefore keeps each revision
cell as a module of its own with the ports of its text, so that no constant
crosses them, and the eight value and complement nets keep their names. A
trial synthesis with neither keep and with cells rebuilt removed the ties and
made ID a constant (run rev-01). Under the project's own settings the ties
stayed even without the keeps, so the keeps guard against such a change of
settings rather than a failure seen in the flow. The floorplan marks the 16
ties and their nets dont_touch, so that repair neither buffers, resizes nor
removes them, and it fails unless it finds all 16.

The revision cells are named as below in the flat netlist and layout, for bit
n from 0 to 7.

==============  ===========================================
Object          Name
==============  ===========================================
tie-high cell   u_registers.g_revision[n].u_cell.u_tie_high
tie-low cell    u_registers.g_revision[n].u_cell.u_tie_low
value net       u_registers.revision_value[n]
complement net  u_registers.revision_complement[n]
==============  ===========================================

The second stepping's top is the base top's final database changed by a
scripted stage. The stage checks that the base reads 0x01 with every tie and
net under dont_touch, swaps the tie connections of bits 0 and 1, and fails if
any cell was added, removed, resized or moved. Only the four touched nets
lose their wires and are routed again, and fill stays as the base has it.
The stage then extracts and writes the second stepping's final database, DEF,
netlist and parasitics, from which its views and GDS are made. The netlist
that it is proved against is the patched RTL synthesized again, which
differs from the base's netlist in these four tie connections alone.

12 Spare cells
==============

12.1 Clusters
-------------

Every level carries spare cells for fixes after its masks are made. They stand
in clusters of eleven cells, listed below. Every input is tied, so that each
spare holds a steady output, and every output is open.

==========================  ===========  ======================================
Cell                        Inputs tied  Note
==========================  ===========  ======================================
INVx2, BUFx2                low
NAND2x1, OAI21x1            high
NOR2x1, AOI21x1, AO22x1     low
XOR2x1                      low
SDFHx1                      low          clock, data, scan input, scan enable
TIELOx1, TIEHIx1                         drive the cluster's tied inputs
==========================  ===========  ======================================

The spare flip-flop is unclocked and joins no scan chain, so the clock tree,
scan stitching and the scan shift simulation leave it out. Its tied clock pin
is listed by the timing tools as an unclocked register pin, and the layout's
own checks count these pins apart by name. The scan shift simulation and the
floorplan check count the spare flip-flops apart by name in the same way.

A level gets one cluster for every eleven spare cells that 1.5% of its cells
call for, and no register may lie more than about 25 um from a cluster. The
derivative adds a cluster for each register beyond that reach (section 13.6).
The clusters stand on a grid over the core. The grid's pitch starts at
35.4 um, the square whose corners lie 25 um from its centre, and shrinks
until enough of its squares hold a register. A trial placement, undone at once,
shows where the registers lie, and only squares that hold one get a cluster.
A top whose logic fills only its strips and bands therefore gets clusters
there alone. Each cell of a cluster takes the free site nearest the square's
centre, so that a cluster spreads over several rows of a narrow band.

The clusters are placed after the power grid and before global placement as
fixed cells. Repair, scan stitching and the clock tree leave them alone. They
are not marked dont_touch, because the tree builder stops at such a
flip-flop, but their tie nets are, since repair would otherwise give every
tied pin a tie cell of its own.

12.2 Count, area and reach
--------------------------

The table gives the spares of each level in the final layout (run
checks-05). The share of the rows' area counts every spare cell, fec_stats'
region included, over the area of the standard-cell rows, and reach is the
largest distance from a register to the nearest cluster's flip-flop.

============  ======  ========  ========  ======  ===========  ===========  =========
Level         Cells   Clusters  Cluster   Share   Other        Utilization  Reach
                                cells             spares       with, w/o
============  ======  ========  ========  ======  ===========  ===========  =========
fec_slice     37,472  52        572       1.53%   none         44.0, 43.5%  13.7 um
fec_stats     8,582   12        132       1.54%   region 223   35.8, 34.9%  20.2 um
dunite_fec    5,887   18        198       3.36%   none         14.5, 14.3%  78.4 um
============  ======  ========  ========  ======  ===========  ===========  =========

Cells are those of the netlist before placement. The top's count follows from
reach rather than from its cells. Of its 2,608 registers, two lone ones in
the channel between slices 0 and 1 (release_delay[1] and stats_rst_n) lie 68 and
78 um from a cluster, and 19 more between 25 and 27.5 um, because the final
placement differs from the trial one. fec_stats' region (section 11.1) and
its hooks and taps are not counted among the clusters.

The recovered base of release 1.4 gives its top the fill rule of section
13.6, and every register of every level lies within 25 um of a cluster
(22 clusters at the top, counted from the final layouts of run signoff-09).


13 Compact derivative
=====================

13.1 Part and levels
--------------------

The compact derivative is a separate part, the base revision in a smaller
outline. It lays out the same RTL and the same netlists as the base, so its
function, register map and ID are the base's (0xDF0C0001, and 0xDF0C0002 in
the second stepping). Its die is 18% smaller, which the tester gains eight
times over. Its outlines, floorplan settings, port budgets, clock-port delay
and layouts are its own. The base stays as released in 1.1, with its
constraints, scripts, layouts and listed misses.

The derivative's levels are listed below.

======================  ====================  ==============
Level                   Instances             Base level
======================  ====================  ==============
fec_slice_compact       u_slice0 to u_slice3  fec_slice
fec_stats_compact       u_stats               fec_stats
dunite_fec_compact      top                   dunite_fec
fec_stats_compact_eco   u_stats               fec_stats_eco
dunite_fec_compact_eco  top                   dunite_fec_eco
======================  ====================  ==============

The last two are the second stepping, made in metal only on the derivative's
routed fec_stats and top as section 11 gives it for the base.

A level of the derivative is built by the base's make target with
``OUTLINE=compact``, in build/compact. The flow reads flow/LEVEL/compact.tcl
after the base's settings of the level, and its constraints come from
constraints/compact/LEVEL. The scripts are the base's.

13.2 Outline
------------

The die keeps the ratio of 1.2:1, so a die of height H has an area of
1.2 x H^2, and 80,000 um2 allows H up to 258.2 um. The top's west strip
(13.824 um), its south and north bands (4.992 and 5.424 um) and the channel
beside fec_stats (9.216 um) keep the base's widths. The channels between the
slices take 9.318 um, the least over the base's 9.288 um that keeps the
slices' origins on the top's 0.192 um grid. Each partition keeps a core
margin of 1.08 um.

The slice is 203 rows of 0.27 um high (54.810 um), the most rows that fit
under 258.2 um beside these widths. The die height is then::

    4.992 + 4 x 54.810 + 3 x 9.318 + 5.424 = 257.610 um

and its width 1.2 x 257.610 = 309.132 um. The width is shared out as::

    13.824 + 249.408 + 9.216 + 31.158 + 5.526 = 309.132 um

The slice width, 249.408 um, is the largest multiple of the top's 0.576 um
pin grid that leaves the east band at least the base's 5.00 um, and the east
band takes the remaining 5.526 um. fec_stats is 915 rows high (247.050 um),
so that it ends within the slices' column, 0.144 um below its top. The die
is 309.132 x 257.610 um, or 79,635.5 um2.

The partitions are placed as below, with their origins on the top's pin
grid of 0.576 um in x and 0.192 um in y.

========  =======  =======  ==================  ==================
Instance  x (um)   y (um)   Outline (um)        Core (um)
========  =======  =======  ==================  ==================
u_slice0  13.824   197.376  249.408 x 54.810    247.248 x 52.650
u_slice1  13.824   133.248  249.408 x 54.810    247.248 x 52.650
u_slice2  13.824   69.120   249.408 x 54.810    247.248 x 52.650
u_slice3  13.824   4.992    249.408 x 54.810    247.248 x 52.650
u_stats   272.448  4.992    31.158 x 247.050    28.998 x 244.890
========  =======  =======  ==================  ==================

The derivative's outline is compared with the base's below.

========================  ====================  =====================
Item                      Base, release 1.1     Compact derivative
========================  ====================  =====================
die                       341.44 x 284.52 um    309.132 x 257.610 um
die area                  97,146 um2            79,635.5 um2
slice outline             282.24 x 61.56 um     249.408 x 54.810 um
fec_stats outline         31.158 x 274.05 um    31.158 x 247.050 um
west strip                13.824 um             13.824 um
channels between slices   9.288 um              9.318 um
channel beside fec_stats  9.216 um              9.216 um
south and north bands     4.99 and 5.42 um      4.992 and 5.424 um
east band                 5.00 um               5.526 um
========================  ====================  =====================

The five partitions take 62,377.8 um2 of the die, and the top's strip, bands
and channels the other 17,257.7 um2.

13.3 Floorplans
---------------

13.3.1 Slice
~~~~~~~~~~~~

The ring SRAMs keep the base's two stacked pairs and single macro at the west
end, in MY with their pins facing the syndrome unit, and their origins on
multiples of 2.16 um in y. The lower core brings the stacked macros to
6.48 um apart, against 15.12 um in the base, so the least macro channel
allowed in the derivative's slice is 6.0 um (10.0 um in the base). The pin
edges face east, so the first column's wires cross the second column through
its gap or over it on M6. The gaps therefore take no cells in global
placement (run compact-01). The macros are placed as below.

========  =======  =======  ===========
Macro     x (um)   y (um)   Orientation
========  =======  =======  ===========
u_ring0   1.080    30.240   MY
u_ring1   1.080    2.160    MY
u_ring2   29.808   30.240   MY
u_ring3   29.808   2.160    MY
u_ring4   58.536   17.280   MY
========  =======  =======  ===========

Halos, pin strips and pins by edge are those of the base (sections 8.3
and 8.4).

13.3.2 fec_stats
~~~~~~~~~~~~~~~~

The four histogram SRAMs stay in one column on the east side, in R0 with
their pins facing the update logic. They stand 56.16 um apart, against
66.96 um in the base, about centred on the core, as below.

========  =======  =======  ===========
Macro     x (um)   y (um)   Orientation
========  =======  =======  ===========
u_hist0   13.338   17.280   R0
u_hist1   13.338   73.440   R0
u_hist2   13.338   129.600  R0
u_hist3   13.338   185.760  R0
========  =======  =======  ===========

The clk pin lies on the west edge at y = 122.6 to 124.6 um, facing the
channel between slices 1 and 2, which spans 118.938 to 128.256 um in
fec_stats' coordinates. Each slice's result ports (res_valid, res_last,
res_ready and its 32 bits of res_data) lie in a band of the west edge that
faces the slice, as below. The other pins are placed by edge as in the base.

=====  =================  =================
Slice  Band (um)          Slice spans (um)
=====  =================  =================
0      193.0 to 246.0     192.384 to 247.194
1      129.0 to 182.5     128.256 to 183.066
2      64.5 to 118.5      64.128 to 118.938
3      1.5 to 54.0        0 to 54.810
=====  =================  =================

13.3.3 Top
~~~~~~~~~~

The top's clk pin lies on the west edge at y = 127.6 to 129.6 um, in the
channel between slices 1 and 2 (123.930 to 133.248 um), level with
fec_stats' clk pin at 127.592 to 129.592 um. The other pins are placed by
edge as in the base. The power grid keeps the base's layers, widths and
pitches. The row-end M5 straps of section 7.2 move with the partitions'
edges, as below.

=====  =====  ==========  ========  ==========================
Net    Layer  Width (um)  x (um)    Place
=====  =====  ==========  ========  ==========================
VDD    M5     0.120       11.850    beside the slices' west
                                    edges
VSS    M5     0.120       270.388   beside fec_stats' west edge
VDD    M5     0.120       270.700   beside fec_stats' west edge
=====  =====  ==========  ========  ==========================

The straps beside fec_stats keep their base distances from its west edge,
2.060 and 1.748 um.

The top's static drop is 1.43% against the base's 0.37% (run signoff-06),
within the top's 2% share, and the grid is not the cause. The analysis adds
each partition's current at the midpoint of every M6 supply pin, and the
worst drop is that of the pin from there to its nearest M7 joins. In the
derivative's slices the midpoint (x = 138.51 um) lies 5.0 to 5.8 um from
the nearest joins of either net, against 0.15 um (VDD) and 0.65 um (VSS) in
the base. Every M7 strap is joined to every slice pin that it crosses, 23
times a pin at the base's pitch, and the top's own cells drop at most
1.44 mV against the base's 1.88 mV, so the grid is kept as it is (run
compact-05). With the slices' present current, a midpoint halfway between
two joins would give about 1.44%, the most that this lumping can reach.

13.4 Placement density
----------------------

The placer's density target stays at 0.60. The placer compares it with the
standard cells over the core less its macros, not with the utilization of
section 8.1. With the final cell areas of release 1.1 (run signoff-05) that
ratio is about 55% in the compact slice, against 42% in the base, and about
37% in fec_stats, both under 0.60 (design review, finding R19).

The syndrome, Chien and Forney XOR fields keep about their base density but
fill more of the core, which leaves less room for detours. This is the
derivative's main risk. It is judged at global routing of the slice, before
any detailed routing, with the figures of ``make route-judge-fec_slice`` in
each outline, given below (run compact-01, the base from run signoff-05's
build).

===================================  ==============  ==============
Figure at global routing             Base            Compact
===================================  ==============  ==============
gcell edges over capacity, repaired  3               9
gcell edges short of tracks          0               0
tightest area                        97%             105%
wire length (route guides)           272,790 um      269,441 um
syndrome fan-out wire length         36,981 um       34,148 um
setup slack after the repairs        +73.8 ps        +33.0 ps
===================================  ==============  ==============

No gcell edge is short of tracks, and the compact slice routes with no
violation.

13.5 Starting utilization
-------------------------

The base starts at 46% in a slice and 52% in fec_stats (section 8.1). The
same netlists fill about 59% of the compact slice core (about 7,650 of
13,018 um2) and about 58% of fec_stats' core, so no smaller outline can
start at the base's figures. The derivative's own figures replace them for
this part alone (design review, finding R17), and every other target holds
for it unchanged. They are those of the derivative's first placement (60.2%
and 60.9%, run compact-01), as below.

=========  ==================  ===========  =====  =============================
Level      Core (um)           Area (um2)   Base   Compact
=========  ==================  ===========  =====  =============================
fec_slice  247.248 x 52.650    13,017.6     46%    60%
fec_stats  28.998 x 244.890    7,101.3      52%    61%
=========  ==================  ===========  =====  =============================

The floorplan check holds the placement of each outline to that outline's
figure within 3 points, and reports the final utilization only.

13.6 Spare cells
----------------

The derivative carries the spare clusters of section 12 with the same mix
and the same count rule, about 1.5% of each level's cells, because a later
fix needs the same logic in either outline. The grid is fitted to the
smaller cores in the same way. In the derivative, a register of the trial
placement that lies more than 25 um from every cluster also gets a cluster
of its own at its place (setting spare_reach_fill), found in a second trial
placement by timing as the real one is. A register that the real placement
still leaves beyond reach gets a cluster beside it after legalization, made
like the grid's first cluster, so that the reach holds at every level. In
release 1.3's base top 21 registers lie beyond reach, two lone ones in the
channels 68 and 78 um from a cluster and 19 between 25 and 27.5 um (section
12.2). The recovered base of release 1.4 takes the rule at its top too
(section 15.10).
fec_stats carries the hooks, taps and spare region of section 11.1 as in
the base.

The table gives each level's spares in its final layout (run signoff-06),
counted as in section 12.2 (design review, finding R20).

==================  ======  ========  ========  ======  ===========  ===========  =========
Level               Cells   Clusters  Cluster   Share   Other        Utilization  Reach
                                      cells             spares       with, w/o
==================  ======  ========  ========  ======  ===========  ===========  =========
fec_slice_compact   37,472  52        572       1.53%   none         59.4, 58.8%  12.8 um
fec_stats_compact   8,582   12        132       1.54%   region 223   43.9, 42.8%  17.1 um
dunite_fec_compact  5,887   19        209       3.55%   none         15.4, 15.2%  24.2 um
==================  ======  ========  ========  ======  ===========  ===========  =========

The slice's grid came out at a pitch of 17.4 um (18.9 um in the base's
taller core) and fec_stats' at 27.2 um (28.3 um). The top's grid of 35.4 um gave 18
clusters, and the trial placement by timing added one beside a reset
register of the north band. No register is further than 25 um from a
cluster at any level.

13.7 Clocks
-----------

The clock structure of section 6.6 is kept. The insertion delay from the clk
pin to any register is at most 595 ps at SS, split as at most 240 ps to a
partition's clk pin and at most 320 ps inside a partition, and the trees are
built from LVT buffers. fec_stats' clock-port delay was set again for the
derivative's trees. Its registers sit 251.1 ps behind its clk pin with the
base's two LVT delay buffers, about 195 ps without them, and a slice's
241.1 ps, so the two buffers stay. The top's balance then brings the mean of
every level's registers within 11 ps of the others at SS. The figures at SS
are given below against the base's (run signoff-06 and run checks-05).

=================================  =============  ==================
Figure at SS                       Base           Compact
=================================  =============  ==================
largest insertion delay            492.4 ps       488.7 ps
partition clk pins                 208 to 223 ps  211.5 to 229.0 ps
largest delay inside a partition   270 ps         259.9 ps
=================================  =============  ==================

13.8 Port budgets
-----------------

The derivative's port budgets are its own at every level (design review,
finding R21). They equal the base's except at fec_stats' summary and trigger
outputs, which carry a hold allowance of 55 ps. The top's budgets are those
of section 6.3, with the same drivers and loads, and are given below.

===================  =====  =====================  ===================
Ports                Mode   Input delay            Output delay
===================  =====  =====================  ===================
cw_*                 func   0 to 400 ps
sum_*, trig_*        func                          0 to 500 ps
ring_*               func   0 to 4 ns              0 to 4 ns
scan_*, ring chains  func   0 to 4 ns              0 to 4 ns
scan_*, clk chains   func   0 to 200 ps            0 to 200 ps
all ports            shift  0 to 4 ns              0 to 4 ns
===================  =====  =====================  ===================

A slice's budgets are those of section 6.4, as below.

=================  =====  =============  =============
Ports              Mode   Input delay    Output delay
=================  =====  =============  =============
clk ports          func   0 to 600 ps    0 to 600 ps
ring_clk ports     func   0 to 6 ns      0 to 6 ns
all other ports    shift  0 to 6 ns      0 to 6 ns
rst_n, ring_rst_n  both   0 to 600 ps
res_valid          func                  0 to 700 ps
=================  =====  =============  =============

fec_stats' budgets are given below. Where two rows name a port, the later
one holds in func mode.

==============================  =====  =============  =============
Ports                           Mode   Input delay    Output delay
==============================  =====  =============  =============
clk ports                       func   0 to 600 ps    0 to 600 ps
ring_clk ports                  func   0 to 6 ns      0 to 6 ns
all other ports                 shift  0 to 6 ns      0 to 6 ns
rst_n, ring_rst_n               both   0 to 600 ps
res_valid*, ctl_release, rst_n  func   0 to 300 ps
sum_*, trig_*                   func                  -55 to 600 ps
==============================  =====  =============  =============

The allowance comes from the spread bound of section 6.6, S <= M - 0.1 x A,
whose formula is unchanged. Laid out without an allowance, the derivative
missed the bound at FF as the base does, with M = 58.2 ps, A = 304.2 ps and
S = 48.6 ps (run compact-02). M was set by the paths from fec_stats' summary
and trigger outputs into the top's port registers across the 5.5 um east
band. The bound holds with 10 ps to spare once M reaches::

    S + 0.1 x A + 10 = 48.6 + 30.4 + 10 = 89 ps

A minimum output delay of -55 ps makes the routed hold repair keep each of
these outputs until 55 ps after fec_stats' mean clock arrival, and lifted M
to about 87 to 92 ps in the runs of compact-02. An allowance of 30 ps gave
59.3 ps only, because the repair already left about that much delay on
these paths. fec_stats' inputs and the slices' ports keep more than 95 ps
without an allowance, and an allowance on the 136 result inputs cost
fec_stats 33 ps of setup slack for nothing, so they keep the base's minimum
of 0. The insertion-delay check judges the bound at SS and FF. The base
keeps its budgets and its listed miss at FF, because an allowance there
would add hold cells to its released layout (design review, finding R18).

The spread bound of the derivative is given below with the base's (run
signoff-06 and run checks-05).

=======  ======  ========  ========  ========  ========
Part     Corner  M         A         Bound     Spread S
=======  ======  ========  ========  ========  ========
base     SS      104.4 ps  492.4 ps  55.2 ps   40.7 ps
base     FF      47.0 ps   294.8 ps  17.5 ps   32.1 ps
compact  SS      193.1 ps  488.7 ps  144.2 ps  32.6 ps
compact  FF      87.2 ps   296.3 ps  57.5 ps   31.8 ps
=======  ======  ========  ========  ========  ========


14 1.2 GHz speed grade
======================

14.1 Levels and names
---------------------

The 1.2 GHz speed grade is the base revision closed at a core clock of
833 ps. Its RTL, function, register map and ID are the base's, and so are its
outline, pins, macro places, power grid, spare cells, hooks, taps and spare
region. The grade's top adds to the base's spare grid a cluster beside any
register that its placement leaves beyond the 25 um reach, by the rule of
section 13.6, since the base's grid left 46 of them (run grade-06). Only the
implementation differs. The grade is synthesized at 833 ps
with a Vt assignment of its own, placed and sized in the base's floorplan,
and given clock trees built as in the base. The base and the compact
derivative stay as released in 1.2.

The grade's levels are listed below.

===================  ====================  ==============
Level                Instances             Base level
===================  ====================  ==============
fec_slice_1200       u_slice0 to u_slice3  fec_slice
fec_stats_1200       u_stats               fec_stats
dunite_fec_1200      top                   dunite_fec
fec_stats_1200_eco   u_stats               fec_stats_eco
dunite_fec_1200_eco  top                   dunite_fec_eco
===================  ====================  ==============

The last two are the second stepping, made in metal only on the grade's
routed fec_stats and top (section 14.9).

A level of the grade is built by the base's make target with
``GRADE=1200``, in build/1200. The flow reads flow/LEVEL/grade_1200.tcl
after the base's settings of the level. The grade's constraints are complete
files of their own, constraints/1200/LEVEL/func.sdc and shift.sdc, and its
design descriptions are designs/fec_slice_1200.json,
designs/fec_stats_1200.json, designs/fec_stats_eco_1200.json,
design_1200.json and design_eco_1200.json. Its sign-off configurations are
signoff/LEVEL_1200.toml and signoff/LEVEL_1200_eco.toml, which include the
locked limits signoff/LEVEL_1200.limits.toml. The locked limits keep the
base's die areas.

The testbench of release 1.1 is used as it is. Its runs take the grade's
clock period from the grade's design description.

14.2 What the period changes
----------------------------

Only the core clock in func mode is faster. The figures that the period
could move are compared with the base's below.

================================  ==============================  =========================
Item                              Base, 1.0 GHz                   Grade, 1.2 GHz
================================  ==============================  =========================
clk period in func mode           1,000 ps                        833 ps
clk in shift mode, ring_clk       10 ns                           10 ns
clock uncertainty                 30 ps setup, 8 ps hold          30 ps setup, 8 ps hold
corners and on-chip variation     SS and FF, 5%                   SS and FF, 5%
top cw_* input delay              400 ps                          400 ps
top sum_*, trig_* output delay    500 ps                          500 ps
top ring_*, all ports in shift    4 ns                            4 ns
crossing and reset pin bound      1,000 ps                        833 ps
partition port, outside share     600 ps (0.6 x 1,000 ps)         500 ps (0.6 x 833 ps)
partition port, inside            400 ps                          333 ps
root clock gate inputs, outside   600 ps slice, 300 ps fec_stats  250 ps in both partitions
insertion delay, limit and split  595 ps, 240 + 320 + 35          595 ps, 240 + 320 + 35
hist2 increment path bound        830 ps                          663 ps
SRAM power, 128x64 and 256x64     2 mW and 3 mW                   2.4 mW and 3.6 mW
capacity at P = 8                 262 Gb/s                        about 315 Gb/s
================================  ==============================  =========================

The top's port budgets keep their values, because the PCS's path to the cw_*
pins and the trace logic behind the sum_* and trig_* pins do not get faster
with the block. The insertion delay limit and its split stay as well, since
the block's tree is balanced against the PCS (section 6.6). The bound on every
clock-domain crossing and on the asynchronous reset pins is one core period,
833 ps, in both modes.

At P = 8 a slice takes at most 83 cycles a codeword (section 5.1), so the
block's capacity is 4 x 5440 bits over 83 x 0.833 ns, about 315 Gb/s. The
requirement stays at 212.5 Gb/s, which brings each slice a codeword every
102.4 ns, or 122.9 cycles at 833 ps. Latencies, the freeze window and the
drain of all summaries within 1,000 cycles of the last beat
(section 5.2) are counted in clk cycles. They are unchanged in cycles and
about 17% shorter in time.

14.3 Port budgets
-----------------

The grade's port budgets are its own at every level. The path between
partitions is shared out over the 833 ps period as below, with the shares of
section 6.4.

==============================================  ======  =====
Part of the path                                Share   ps
==============================================  ======  =====
driving partition, flip-flop and port buffer    0.20    167
channel over up to 300 um, with partition skew  0.40    333
receiving partition, two gates and setup        0.20    167
setup uncertainty                                       30
spare                                                   136
==============================================  ======  =====

A partition output therefore leaves 500 ps for the channel and the receiving
partition, and an input arrives 500 ps after the mean clock arrival. Each
partition keeps 333 ps inside a port path, twice its share. The wire across a
channel does not get faster with the period, yet its share falls from 400 ps
to 333 ps. The top times the whole path with the partitions' timing models,
where a partition that uses more than its share shows.

The top's budgets are those of section 6.3, with the same drivers and loads,
and are given below.

===================  =====  =====================  ===================
Ports                Mode   Input delay            Output delay
===================  =====  =====================  ===================
cw_*                 func   0 to 400 ps
sum_*, trig_*        func                          0 to 500 ps
ring_*               func   0 to 4 ns              0 to 4 ns
scan_*, ring chains  func   0 to 4 ns              0 to 4 ns
scan_*, clk chains   func   0 to 200 ps            0 to 200 ps
all ports            shift  0 to 4 ns              0 to 4 ns
===================  =====  =====================  ===================

rst_n and ring_rst_n are asynchronous at the pins and are bounded by a
maximum delay of 833 ps without clock latency, with no hold check.

A slice's budgets are given below. Where two rows name a port in one mode,
the later one holds.

=================  =====  ==========================  ==========================
Ports              Mode   Input delay                 Output delay
=================  =====  ==========================  ==========================
clk ports          func   0 to 500 ps (0.6 x 833 ps)  0 to 500 ps (0.6 x 833 ps)
ring_clk ports     func   0 to 6 ns (0.6 x 10 ns)     0 to 6 ns (0.6 x 10 ns)
all other ports    shift  0 to 6 ns (0.6 x 10 ns)     0 to 6 ns (0.6 x 10 ns)
ring_rst_n         both   0 to 500 ps
rst_n              both   0 to 250 ps
cw_wake            func   0 to 250 ps
res_valid          func                               0 to 583 ps
=================  =====  ==========================  ==========================

A slice's clk ports are cw_*, res_ready, frz_valid, frz_seq*, ctl_release,
res_valid, res_last, res_data* and the scan ports of chains 1 to 15. Its
ring_clk ports are ring_in_*, ring_out_* and the scan ports of chain 0.
ring_rst_n is timed against ring_clk.

fec_stats' budgets are given below, with the same rule for rows that name a
port twice.

==============================  =====  =============  ===============
Ports                           Mode   Input delay    Output delay
==============================  =====  =============  ===============
clk ports                       func   0 to 500 ps    0 to 500 ps
ring_clk ports                  func   0 to 6 ns      0 to 6 ns
all other ports                 shift  0 to 6 ns      0 to 6 ns
ring_rst_n                      both   0 to 500 ps
rst_n                           both   0 to 250 ps
res_valid*, ctl_release         func   0 to 250 ps
sum_*, trig_*                   func                  -60 to 500 ps
==============================  =====  =============  ===============

fec_stats' clk ports are res_valid*, res_last*, res_data*, ctl_armed,
ctl_release, res_ready*, frz_valid, frz_seq*, sum_*, trig_* and the scan
ports of chains 1 to 11. Its ring_clk ports are ring_in_*, ring_out_* and
the scan ports of chain 0. Every minimum delay is 0 but that of the summary
and trigger outputs, which carry the hold allowance of section 14.8. The hist2 increment path is held
to a maximum delay of 663 ps into u_update2's write data registers
(section 14.9).

14.4 Root clock gate inputs
---------------------------

The clock of each partition's root clock gate arrives about 250 ps ahead of
the mean arrival at the partition's registers, so a path into the gate's
enable has 250 ps less than a path into a register. What remains inside the
partition must carry the wire from the pin, the OR terms of the enable
(sections 4.2.7 and 4.3.8) and the gate's setup, about 80 ps at SS. With the
general 500 ps outside, a slice's rst_n and cw_wake would keep
833 - 500 - 250 - 30 = 53 ps for these, against 120 ps at 1.0 GHz (design
review, finding R23).

Their drivers are registers in the top's west strip beside each slice, the
reset's distribution stage and the beat copy, so these inputs take 250 ps
outside. fec_stats' gate inputs, which come from flip-flops across the
9.216 um channel or beside the partition, take 250 ps in place of the base's
300 ps in the same way. The gate inputs of both partitions are compared
below, with the 30 ps of setup uncertainty counted.

==============================  =========  ========  ===========  ==============
Inputs                          Partition  Outside   Inside, at   Inside at
                                                     the gate     1.0 GHz
==============================  =========  ========  ===========  ==============
rst_n, cw_wake                  fec_slice  250 ps    303 ps       120 ps
res_valid*, ctl_release, rst_n  fec_stats  250 ps    303 ps       420 ps
==============================  =========  ========  ===========  ==============

A slice's res_valid leaves within 250 ps of its mean arrival (an output delay
of 583 ps), so fec_stats keeps 583 ps of the period for it. In shift mode
scan_en holds every gate open through its test enable, and these ports take
the shift-mode budgets of section 14.3, but rst_n. It also feeds the ring
half's reset synchronizer under the 833 ps bound, and comes from the same
register in both modes, so it keeps 250 ps in shift mode. With 500 ps there,
its path into the synchronizer kept 4 ps (run grade-02). The top times the
whole path with both partitions' models, and flat timing with propagated
clocks times it across the hierarchy.

14.5 SRAM paths
---------------

A path that begins or ends at an SRAM keeps the macro's own delays, which no
Vt assignment or sizing changes (design review, finding R24). Every SRAM
read is registered beside its macro (section 9), so a read path holds a
short wire and one register. The paths are planned at SS with the figures of
section 9, and sign-off times them on the macros' typical views with the 10%
derate, as below.

======================================  ==================  ===================  ==============
Path                                    Planned at SS       Sign-off view        Left at 833 ps
======================================  ==================  ===================  ==============
SRAM read into the register beside it   330 ps clock to     218 ps typical,      473 ps
                                        output              about 240 ps with
                                                            the derate
write data and address into an SRAM     75 ps setup         50 ps typical        728 ps
======================================  ==================  ===================  ==============

The last column is the period less the planned macro figure and the 30 ps of
setup uncertainty. On a read it holds the wire and the register's setup, and
on a write the launching register's clock-to-output and the wire. Sign-off's
figure for an SRAM's read is about 90 ps better than the planned one, so a
slack on these paths rests on the typical view and is an estimate, and it is
reported as one.

14.6 Resets
-----------

The grade keeps the base's minimum reset lengths of 40 ns for rst_n and
60 ns for ring_rst_n (section 3.4), which the locked testbench applies. Each
length covers stages counted in core periods, which are shorter in the
grade, and three ring_clk periods, which are unchanged, so each is still long
enough (design review, finding R26). The stages of section 3.4 at 833 ps are
given below.

=================================================  ==========  ===============
Stage                                              rst_n (ns)  ring_rst_n (ns)
=================================================  ==========  ===============
reset_sync at the pin, up to 3 edges of its clock  2.499       30
distribution stage in the top, 1 edge              0.833       10
registered copy in the partition, 1 edge           0.833       10
3 periods of the other clock at the stop           30          2.499
sum at 833 ps                                      34.165      52.499
sum at 1.0 GHz                                     35          53
specified minimum                                  40          60
=================================================  ==========  ===============

The specified lengths exceed the sums by 5.8 ns and 7.5 ns. The pulse still
loses at most one period of sampling at the pin, so about 30.8 ns and
12.5 ns would do. A core reset of 40 ns reaches a partition port as at least
47 clk cycles, against 39 at 1.0 GHz.

The partitions' own testbenches count their shortest resets in cycles, 39
clk and 5 ring_clk cycles. Run at 833 ps, their core reset lasts 32.5 ns,
shorter than a partition port sees in the grade, and still longer than the
three ring_clk periods that the stop needs.

14.7 Threshold voltages and power
---------------------------------

The base at 1.0 GHz, synthesized with RVT cells alone, ends with setup
slack of +80.8 ps in a slice, +67.4 ps in fec_stats and +121.0 ps at the top
(run signoff-06). At 833 ps the same paths would be about 86, 100 and 46 ps
short. fec_stats' worst path, about 903 ps without the uncertainty, must
then come down to 803 ps, so the worst paths must become up to about 12%
faster at SS. The grade gains this from its Vt assignment and sizing, by the
rules below.

=============  ==============================================================
Cells          Rule
=============  ==============================================================
data cells     RVT, and LVT where a path needs it
SLVT cells     only where LVT cannot close a path, at most 35% of the cells
               at each level
flip-flops     RVT, and LVT only on critical paths
clock buffers  LVT, as in the base (section 7.3)
=============  ==============================================================

Every LVT or SLVT cell adds leakage, which the idle limit of section 7.1
bounds. In idle, standard-cell power must stay at most 15% of that at full
load, both measured on the grade's routed netlists. SRAM power scales with
the access rate, so the IR-drop analysis takes each SRAM at 1.2 times the
figure of section 7.2, 62.4 mW for the 24 SRAMs at full load against 52 mW.
The IR-drop limits of section 7.2 are unchanged.

Synthesis at 833 ps with RVT and LVT cells gave the figures below (run
grade-01), with the base's synthesis at 1.0 GHz with RVT cells for
comparison.

==========  ===========  ===========  =========  =============
Level       Cells at     Cells at     LVT cells  LVT flip-flops
            1.0 GHz      833 ps
==========  ===========  ===========  =========  =============
fec_slice   37,477       38,249       12.0%      165 of 5,762
fec_stats   8,586        8,544        7.1%       28
dunite_fec  5,892        5,904        0.3%       0
==========  ===========  ===========  =========  =============

Every level met 833 ps by the synthesizer's layout estimate, with 1 to 4 ps
to spare. Neither synthesis nor the layout settings of the grade use SLVT
cells. The routed grade holds 10.1% LVT cells in a slice, 11.5% in
fec_stats and 15.3% at the top, against 2.1%, 4.9% and 9.9% in the base
(run grade-02). The cost in leakage is small against the idle limit: at
the typical corner cell leakage rises from 43.1 uW to 61.2 uW, and idle
power stays at 1.8% of full load (3.008 of 171.085 mW, run grade-05).

14.8 Hold allowance and spread bound
------------------------------------

Hold does not depend on the period, but the faster LVT cells need more hold
repair at FF, and a hold cell on a partition's port path takes setup slack
at SS, of which the grade has less. The flow repairs hold at SS and at FF
from the clock tree on.

The spread bound of section 6.6, S <= M - 0.1 x A, holds for the grade at SS
and FF, and the insertion-delay check computes it from the grade's flat
netlists. At SS, M includes the setup slack of the paths that cross a
partition port, which the shorter period reduces, so the bound at SS is
expected to be tighter than the base's. The base misses the bound at FF with
trees built the same way.

The allowance was derived by the rule of section 13.8 from the grade's own
layouts (run grade-03), and is shown below. M was set at FF by the paths
from fec_stats' summary and trigger outputs into the top's port registers,
as in the derivative, so the allowance stays on sum_* and trig_*.

* Laid out without an allowance, the grade met the bound (S = 25.9 ps
  against 44.7 ps at FF), but with only 18.8 ps to spare, less than the
  25 ps by which the derivative's spread moved between layouts.
* 10 ps added no hold cell, since the outputs already changed about 55 ps
  after the mean clock arrival. The next layout's spread rose to 34.6 ps and
  missed the bound of 32.9 ps at FF.
* 60 ps is the least that lifts M to S + 0.1 x A + 10 ps = 76.1 ps, with S
  taken at the larger of those spreads. It raised M from 64.3 ps to 89.9 ps
  in the first layout with it. The layout of signoff-07 kept M = 78.6 ps,
  and S = 28.4 ps against a bound of 49.2 ps at FF. The closing layout of
  signoff-08, with the top's spare fill (run grade-06), keeps M = 78.1 ps,
  and S = 42.2 ps against a bound of 47.0 ps at FF and 64.4 ps against
  122.8 ps at SS.

The allowance is a minimum output delay of -60 ps on sum_* and trig_* in
func mode. fec_stats' inputs and the slices' ports keep a minimum delay of
0. The hold cells that it puts on those outputs leave their setup slack at
about 8 ps in the flow, so these outputs are fec_stats' worst paths at SS.

The top's registers depend on its own tree. With the base's list of clock
buffers the tree builder put BUFx4 and BUFx8 cells into the trunk, and the
top's registers came about 70 ps later than in the base, beyond what the
partitions' clk pins may follow within their 240 ps split, so the spread
reached 108.7 ps at SS. The grade's top builds its tree from BUFx8 and
BUFx12f alone, which brought its registers level with the partitions'
(run grade-03). In the closing layout, whose placement the top's spare fill
changed, the top's registers arrive 54 to 60 ps after the partitions' at
SS, and the spread meets its bound at FF by 4.8 ps (run grade-06).

14.9 Second stepping
--------------------

The second stepping of section 11 is made on the grade's routed databases of
fec_stats and the top, with its logic unchanged. The patch, spare region,
hooks and taps are those of section 11, and the top swaps the connections of
the same two revision cells, so that ID reads 0xDF0C0002. Its slices are the
grade's.

The hist2 increment path keeps the base's reserve of 170 ps below the period,
the 150 ps that section 11.1 requires for the change and 20 ps more, so its
bound is 833 - 170 = 663 ps.

The frozen items of the second stepping's sign-off (ports, pins, pin order,
outline, clock tree, placement and base layers) are compared with the
grade's own final layouts in build/1200, and not with the base's (design
review, finding R25). Its goals are no cell added and none moved, and at the
top none removed, within the bound of 300 cells added and moved. The changed
netlists are proved equivalent to the patched RTL synthesized again for the
grade.

14.10 Closure
-------------

The grade is judged against the targets of the statement of work with the
budgets and rules of this section. Its closing figures are given in the
targets table for the grade in the release notes, section 4.3, and each
names the run that gave it, signoff-08 or a run record of the grade
(grade-01 onwards).

15 Power recovery of the base
=============================

15.1 Levels and names
---------------------

Release 1.4 implements the base again, all layers, from the same RTL, with
less power at every level and every other target kept. Its levels,
instances, configurations, clocks, modes, ports, pins, outlines, macro
places, power grid, spare mix and ID are those of sections 1 to 12:
fec_slice (u_slice0 to u_slice3), fec_stats (u_stats), dunite_fec, and the
second stepping fec_stats_eco and dunite_fec_eco. The compact derivative and
the 1.2 GHz grade stay as released in 1.3, and their layouts rebuild byte for
byte. Release 1.3's base is built from its commit (5f5e120).

The recovered base is a product setting. Synthesis gates registers for the
base alone, and the layout reads flow/LEVEL/power.tcl after the base's
settings of each level, which neither the derivative nor the grade reads.
The derivative lays out the netlists of release 1.3, synthesized with the
base's constraints and without gating.

15.2 Power split and measurement
--------------------------------

Power is measured in two windows of the same workload run at the typical
corner, with extracted parasitics:

* Sign-off's power_mw covers the whole run of 33.8 us. It adds the
  specification's assumed SRAM power (2.0 mW for each 128x64 SRAM and
  3.0 mW for each 256x64, section 7.2) to what Liberty gives for every cell
  and macro.
* The nominal-rate figure of section 7.1 covers the workload phase from
  2300 to 11335 ns, counts standard cells alone, and is the full load of
  the idle limit.

The two differ mainly because the root clock gates are open for 27% of the
whole run in a slice and 45% in fec_stats, against nearly all of the
nominal-rate phase (run power-01).

Note that the SRAM models' own Liberty power is part of sign-off's figure
and not of the nominal-rate one. In release 1.3 it is 4.34 mW of a slice's
8.95 mW above the assumed SRAM power, and 5.38 mW of fec_stats' 7.15 mW,
because the models charge 1.345 pJ on every clock edge whatever the chip
enable holds. The power goals of the locked limits take the whole 8.95 mW,
7.15 mW and 46.4 mW as standard-cell power. A cut of 10% of these figures
is therefore 19.5% of a slice's standard cells (4.61 mW) and 40.6% of
fec_stats' (1.77 mW). No lever of this release changes the SRAMs' clocks,
which only an RTL change could gate.

The split of release 1.3 by class is given below, in mW of standard cells
per level (run power-01, data of signoff-08).

=======================  ==============  ==============  ==============
Class, whole run         fec_slice       fec_stats       dunite_fec
=======================  ==============  ==============  ==============
clock network            0.856           0.520           0.906
registers                2.229           1.057           1.455
combinational logic      1.227           0.086           0.115
repair cells             0.294           0.106           0.919
standard cells           4.607           1.771           3.395
SRAM models (Liberty)    4.344           5.383           -
=======================  ==============  ==============  ==============

15.3 Register clock gating
--------------------------

Synthesis turns the shared enable of a register bank into a clock gate of
the library (ICGx4_ASAP7_75t_R) in place of the bank's hold multiplexers.
The rules are these:

* A bank is gated where at least 4 bits share an enable, and at most 24
  bits sit behind one gate, which the gate can drive. Below 4 bits a gate
  draws about as much as it saves.
* The banks are chosen from the workload's activity. The RTL workload run
  dumps each level's ports over the nominal-rate phase, and synthesis
  weighs power at 2% of area for 1% of power with that activity. A bank
  whose enable is on for most of the phase keeps its multiplexer.
* A bank whose enable arrives too late for the gate's setup stays ungated.
  The gate sees its clock about one subtree's delay ahead of its registers,
  and synthesis times the enable against that.
* Every inserted gate's test enable is driven by scan_en, which the layout
  joins after the floorplan, so that scan shift clocks every flip-flop. The
  root clock gates of sections 4.2.7 and 4.3.8 and the six gates of the
  distributor stay as written.
* The netlists are proved equal to the RTL with the gating hints, and the
  scan-shift simulation shifts every chain.

The gates inserted are listed below (run power-02).

===========  ======  ==================  ==============  ==========
Level        Gates   Bits behind gates   Registers       Share
===========  ======  ==================  ==============  ==========
fec_slice    271     4,641               5,762           80.5%
fec_stats    64      977                 1,907           51.2%
dunite_fec   12      143                 2,661           5.4%
===========  ======  ==================  ==============  ==========

The top's other registers take every edge (port registers) or sit behind
the distributor's six gates already. Most of fec_stats' ungated registers
load in every cycle (the counters) or have enables that are on for most of
the phase.

15.4 Clock trees and insertion delay
------------------------------------

The tree is built through the inserted gates and balanced across them. The
tree builder puts a buffer behind most gates, which runs only while its gate
is open, so each gate adds about one level to its registers' paths rather
than taking a leaf buffer's place. A slice's inside delay at SS grows from
245.0 ps to 295.1 ps (run power-02), and fec_stats', with three clock-port
delay cells, from 242.4 ps to 296.6 ps (run spread-01). A trial that ended the trees at the gates, so that each gate
drove its bank directly, left the gated and ungated branches unbalanced
(registers up to 379 ps apart) and was not kept.

The split of section 6.6 still holds. The partitions' clk pins stay within
their 240 ps and their inside delays within 320 ps (292 to 310 ps at SS),
and the flat maximum is 550.9 ps at SS against 595 ps (run signoff-09). fec_stats
takes three delay cells at its clock port instead of two, since its smaller
tree buffers (section 15.6) would leave its registers about 25 ps earlier
than the slices'.

15.5 Hold allowance and spread bound
------------------------------------

The spread bound of section 6.6, S <= M - 0.1 x A, must hold at SS and FF.
As in the derivative and the grade, fec_stats' summary and trigger outputs
change no earlier than 60 ps after the mean clock arrival (a minimum output
delay of -60 ps on sum_* and trig_* in func mode), which keeps the hold
margin M on the paths into the top's port registers. The setup reserve on
every path through a partition port is the port budgets of section 6.4,
which already stand in the constraints. Both are constraints, so the
post-route stage of section 15.7 keeps them with plain slack. The figures
of the recovered base are given below (run signoff-09).

======  ========  ========  =========  ========
Corner  M         A         Bound      Spread
======  ========  ========  =========  ========
SS      211.7 ps  550.9 ps  156.6 ps   34.7 ps
FF      97.8 ps   329.8 ps  64.8 ps    31.8 ps
======  ========  ========  =========  ========

15.6 Clock trees for power
--------------------------

The trees keep LVT buffers, since the insertion delay needs them in the
slices. fec_stats builds its tree from BUFx4 and BUFx6f alone, which cut
its clock power by a tenth (run power-03). The same change in a slice and at
the top drew more power, and was not kept.

15.7 Port budgets at the top
----------------------------

The router counted an output budget from its reference register's early
arrival for setup and late arrival for hold, where sign-off counts the late
arrival for setup and the early one for hold (run budget-01). The base's
top therefore sets each output budget again, after every reading of the
constraints, so that the flow's repair acts on sign-off's margins. On the
base's top this took the hold cells on sum_data from 199 to 37. The grade's
layout is left as released, and its case is recorded in run budget-01.

15.8 Post-route power stage
---------------------------

After the routed repair, the base's layouts take out surplus hold cells
and give setup slack to smaller cells. The stage is timed in func and shift
mode at SS and FF, so that hold cells on scan paths stay. A hold buffer
goes where the hold slack through it, less twice its own delay, keeps the
hold margin of 5 ps, and never beside another that goes in the same pass.
The routed repair then runs once more on those margins. The routed repair
and the stage keep 5 ps of setup slack in a slice, 20 ps at the top, where
sign-off's extraction read a scan input path 3.1 ps short of the flow's
5 ps (run power-04), and 30 ps in fec_stats, since the second stepping's
rerouting took up to 17 ps from paths near its region (run eco-03). The stage keeps three reserves that
plain slack does not show:

* the hold allowance and setup reserve of section 15.5, which are
  constraints
* the fan-in of hist2's write-data registers (the increment path), the
  drivers of the ECO's taps, the hooks and taps themselves, and the fan-in
  of the registers on the clock leaf that the second stepping's flags join
  (section 11.1)
* the scan paths, which shift mode times

The stage must end with no setup, hold or limit violation in any scene, or
the layout fails.

15.9 Second stepping
--------------------

The metal-only change of section 11 runs on the recovered base's routed
databases and is frozen against their own final layouts. Its flags join the
clock leaf that the provision records, which must hang from a gate of the
RTL (the root gate of fec_stats), since an inserted gate opens on its own
bank's enable alone. The layout fails if the leaf hangs from an inserted
gate. The hist2 increment path keeps its bound of 830 ps.

15.10 Targets
-------------

The targets of the recovered base are those of sections 1 to 12 with the
power goals of the locked limits: power_mw at most 18.05 mW in fec_slice,
18.43 mW in fec_stats and 93.7 mW at the top, with the SRAMs' assumed power
unchanged, and the nominal-rate figure at most 124.1 mW. The two budget
changes of sections 15.5 and 15.7 are the only changes to the base's
constraints. In addition, the spread bound holds at both corners, every
register lies within 25 um of a spare cluster at every level (the top takes
the rule of section 13.6), and both modes are repaired and timed in the
flow. The closing figures are given in the README's targets table.
