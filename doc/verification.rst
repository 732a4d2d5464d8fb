..
   ===========================================================================
   verification.rst
   Verification plan of dunite-fec
   ===========================================================================

============================
dunite-fec verification plan
============================

1 Approach
==========

The specification and a reference model come before the RTL. A self-checking
testbench of the top level is written from the specification and the
interface specification, independently of the RTL, and runs in Verilator as
sign-off requires. Each partition has a testbench of its own as well, for
inputs at its ports that the other partitions never send and outputs that
the top's ports do not show in full (section 3.1). The sign-off command (signoff) checks each level, and a
few scripts of the project cover what it does not measure.

The vector generator was run once into a scratch folder, and its output
matched the files in tests/cases. The testbench and all its runs are written.
The levels have been synthesized and placed, and the floorplan check has been
run on the placements. The results of the testbench and of sign-off are
given by the sign-off report and not repeated here. In the tables below,
written means that the run or script exists, and planned that it does not.


2 Reference model
=================

The reference model in model/ is written in Python. It holds the GF(2^10)
arithmetic, an RS(544,514) encoder and a Berlekamp-Massey decoder with the
rules of the specification, section 2.4, and the statistics of fec_stats
(lanes, bursts, bit errors, histograms, intervals, triggers and summaries).
Its generator writes the test vectors with a fixed seed and checks each case
as it goes. A correctable case must decode to the errors that were applied,
a case built to miscorrect must miscorrect as built, and a case built to fail
a rule must fail that rule. The files are listed below.

========================  =======================================================
File in tests/cases       Content
========================  =======================================================
codewords.hex             512 received codewords, 17 lines of 320 bits each
decoded.hex               the model's decode of each, count, flag and entries
index.txt                 one line per codeword describing the case
summaries_workload.hex    the 512 summaries of the workload stream
histograms_workload.hex   the 1,024 histogram words after that stream
========================  =======================================================

The codewords are laid out as below. The last run of the generator gave 476
correctable, 34 uncorrectable and 2 miscorrected codewords.

==========  ========================================================================
Index       Case
==========  ========================================================================
0 to 15     random errors, as many as the index
16 to 31    boundary cases with positions 0 and 543, the first and last 15, and
            bursts of 2 to 15
32 to 47    16 to 24 random errors, uncorrectable or miscorrected
48 to 63    root-queue pairs, 15 errors at positions 529 to 543 (even index) and
            at 0 to 14 (odd index)
64 to 511   random mix, mostly few errors, about 1 in 8 with a burst and 1 in 20
            with 16 or more errors
==========  ========================================================================

The model's workload stream is all 512 codewords in index order as seq 0 to
511, armed, with ab_select 0, INTERVAL_LENGTH 64 and no trigger enabled. Its
summaries hold for any prefix of the stream, and the histograms of an
interval for any prefix that completes it. The workload run sends the first
128 codewords, which fill intervals 0 and 1. The first sweep write of each
bin replaces its word, so the run compares them without clearing the SRAMs
first. Words of the other intervals are unknown after power-up and are not
compared.

The model is untimed. It has no slots, drops, ring accesses or cycle timing,
and the testbench checks those against the rules of the interface
specification itself.


3 Testbench runs
================

3.1 Runs
--------

The testbench has the runs below, named by their plusargs. Each prints
BENCH PASS as its last line only when all its checks have passed, and all runs
together must stay within 40 seconds, the limit that sign-off sets for gate
and mutant runs. Reading one histogram half-word over the ring costs about 30
ring_clk cycles, which the runs have to budget for.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Run
     - Checks
     - Status
   * - +test=workload
     - All 512 codewords of the set back to back (320 Gb/s offered), which
       are eight intervals of the model's stream. Every summary is compared,
       decoded ones with the model's file and dropped ones in their dropped
       form. Every merged codeword counts towards INTERVAL_LENGTH, dropped
       ones included, so the design's intervals are the model's and
       INTERVAL must read 8 at the end. The model's histograms less the
       dropped codewords are compared with the bench's own for intervals 0
       to 7, and one word of each SRAM and interval is read back over the
       ring. The rate of decoded codewords is printed as FIGURE
       throughput_gbps. This run gives the
       activity for the power figures. The decode rate of each slice is
       taken at the sum port from its decoded summaries of seqs 64 to 511,
       past the special cases of the set. The specification gives a
       syndrome pass every 80 cycles at this input rate. A summary's delay
       after its pass varies by more than a pass, so the rate is taken
       between the least delayed summary of the window's first quarter and
       that of its last quarter (specification, section 5.1), and not from
       the window's ends. With the two D decoded summaries apart, no
       slice may take fewer than 80 - 80/D cycles a codeword. Slots wait for
       frz_seq's decision also with no cause enabled, so a slice's syndrome
       unit can wait for a written codeword and the pass spacing has no
       upper bound of its own. The upper bound is therefore the nominal
       rate's need of 102.4 cycles a codeword in each slice (specification,
       section 5.1). The RTL of 588e1b2 gave 79.8, 84.9, 82.4 and 82.3
       cycles with the simulator's seed 1. The rates are
       printed as FIGURE
       workload_cycles_per_codeword_slice0 to 3, and over the four slices
       as FIGURE workload_cycles_per_codeword.
     - passes
   * - +test=errors
     - All codewords of the set, with the summary fields that follow from
       decoded.hex (count, flags, bit errors, longest burst, lane map) for
       ab_select 0 and 1. The root-queue pairs are sent four sequence numbers
       apart, so that both codewords of a pair meet in one slice back to
       back. Then all 512 codewords of the set are sent isolated, as the
       specification, section 5.2, defines it, the slices taking them in
       turn. The 75 correctable codewords whose roots give X > 0 are sent
       four times in a row, once to each slice, and the others once, which
       keeps the run within its time budget. The last beat of each comes in
       the cycle after the summary of the one before, which the monitor
       confirms. A correctable
       codeword, miscorrected ones included, must take exactly 226 + N + X
       cycles, with N its entries and X from the cycle rule of the root
       queue applied to its positions. The bench also evaluates the closed
       form of X and fails where the two differ. An uncorrectable codeword
       must take 226 to 240 cycles. The count of latencies checked is
       printed as FIGURE isolated_codewords. At the end each slice's seven
       slots hold its last seven codewords, unheld. frz_seq is the seq of
       the last summary with no cause enabled too, so the slots of the last
       three codewords are in DONE_WAIT and the others FREE. The RTL of
       cf12c33, which decided every accepted codeword at once while no cause
       could fire, fails this check.
     - passes
   * - +test=framing
     - Codewords cut short at each beat, including while earlier codewords
       of the same slice are decoding, followed by an outage. Summaries stay
       in order, each leaves within 1,000 cycles of the last beat, and the
       FRAMING counters agree but for dropped codewords cut short (interface
       specification, section 6.2). Beats with no open codeword are counted.
       Four full codewords, 448 codewords cut after one beat, 28 full
       codewords back to back that take every slot, then 64 codewords cut
       after one beat and one full codeword, all with INTERVAL_LENGTH 1 and
       cause 0 enabled at TH_SYMBOLS = 31, which no codeword reaches. A slot
       is then kept until the summary of a seq 3 past its own, which came
       about 620 cycles after the first of the 28 started, against 541
       cycles for the last start. Exactly the last 65 codewords must be
       dropped, their summaries in order behind the decoded ones.
     - passes
   * - +test=trigger
     - Each cause at and around its threshold. trig_fire with sum_valid, one
       freeze per capture, later triggers without a freeze, and the held
       codewords read back over the ring and compared with codewords.hex.
       Freeze and release while the slices are idle, a trigger late in a
       back-to-back run and releases at a range of phases around a trigger.
       Every capture requires the decoded codewords of its window
       W = [T - 3, T + 8] held. The capture after a pause sends eight
       codewords after its trigger, and the back-to-back capture requires
       those of its window that were not dropped. The capture at the nominal rate
       requires all twelve and may drop no codeword, also in the cycles in
       which its freeze acts. Its drops are printed as FIGURE
       capture_dropped_at_nominal_rate. Before the window moved, a drop by a
       start within 40 cycles of the trigger's summary was allowed there. In
       a fresh interval, cause 2 on a codeword with a single error, and no
       second firing on the single-error codeword after it. Sixteen
       captures nine seqs apart, which put frz_seq at every value modulo 16,
       each with eight codewords after its trigger, the held slots of all
       slices read and all twelve codewords of the window required. The
       three before each trigger are the last three of the window before,
       released. With the input quiet every slot's state must be exactly
       the one that the slices' rule gives. A held slot is HELD, a slot with
       an accepted result is in DONE_WAIT until frz_seq is 3 to 32,767 past
       its seq, and every other slot is FREE. The bench takes frz_seq as the
       latest summary's seq whether a cause can fire or not.
     - passes
   * - +test=intervals
     - Automatic and requested advances under traffic, with the sum of k
       times hist0 bin k equal to the sum of hist1 in each interval and
       all counts against the model. Presets over the ring, a read across a
       carry into bit 32, a count wrapping at 2^48, the pointer wrapping after
       16 intervals, and the outcomes of the interface specification,
       sections 7.1 and 7.2. The codewords dropped with short intervals under
       traffic are printed as FIGURE intervals_dropped.
     - passes
   * - +test=ring
     - All registers of all stops, with reset values, access types and
       unknown addresses. Frames back to back and after idle bytes, BUSY,
       PENDING, READY and NO_READ, a frame past the last stop, and accesses
       during traffic with the outcomes of sections 7.3 and 7.4.
     - passes
   * - +test=resets
     - Each reset alone at its minimum length, in mid-traffic and in
       each cycle of a ring access, and both together. No replayed or lost
       access, IN_RESET once for a cancelled read, outputs quiet within the
       bounds of the interface specification, section 8, and an access in the
       first cycle after each reset ends. Before these, 16 words of interval
       0 are preset, a core reset and four codewords follow, and all 64 words
       of interval 0 must hold the counts of those codewords alone.
     - passes
   * - +test=idle
     - The block disarmed with no valid input after some traffic, with a
       histogram read and clear while idle and results arriving while
       disarmed. It prints the start and end of its idle window for the power
       script.
     - passes
   * - +test=repair
     - Ten cases, each after a core reset, which +case=NAME runs alone.
       delay and flood start a codeword in every cycle for 2,400 and 34,000
       cycles, each cut short after one beat by the next, and end with a
       clean codeword whose other 16 beats follow 32 cycles after its start.
       delay runs with INTERVAL_LENGTH 0 and again with 1, and flood with 0.
       Every summary comes in seq order, each framing summary within 40
       cycles of the start that cut its codeword short, and the clean
       codeword is isolated and takes exactly 226 cycles. back_to_back sends
       full codewords one every 17 cycles, with 0 to 10 errors and 15 from
       seq 16 on, until one triggers on TH_SYMBOLS = 15, with INTERVAL_LENGTH
       1 and then 2. second_capture has eight trials of a capture, a release
       once the summary of the seq 7 before the second trigger has left, and
       a second trigger 12 to 18 seqs after the first, with gaps of 6 to 9
       cycles. Before the window moved, that summary was the one of the
       second window's first seq. The summary of T - 3 leaves only about 75
       cycles before T's, less than the release needs, so the release is now
       written four seqs ahead of the window. cut sends twelve codewords 300
       cycles apart, an uncorrectable one, four more at once and then 36 to
       47 codewords of 1 to 3 beats, each cut short by the next start. The
       four after the trigger keep eight decoded codewords in its window
       while the run goes on, as many as the old window held before the
       trigger, and all eight must be decoded. After each of these captures
       every decoded codeword of W = [T - 3, T + 8] is held in a slot of its
       slice, and the low halves of its rows read back over the ring equal
       what was sent, in row 0 and one more, and in every row for the
       window's oldest codeword of each slice (T - 3 to T) in back_to_back
       and cut. In cut the
       slots of seqs 0 to 3, free before the run, also keep their content,
       because the run takes one slot in each slice. In back_to_back every
       word of hist0 and bin 0 of hist3 is read for each completed interval
       up to 15 before the current one. Each word must equal the bench's
       count, and their sum the number of decoded codewords that the bench
       assigns to the interval. At least one of them must hold a decoded
       codeword. cause raises TH_INTERVAL from 20 to 40 after cause 2 has
       fired at 24 symbols, and the codewords that take the interval to 44
       fire nothing (summary causes, trig_fire and TRIG_STATUS).

       enable sends full codewords one every 17 cycles with 0 to 10 errors,
       armed and with no cause enabled. Six trials write TRIG_ENABLE = 2 0
       to 200 cycles after the start of a seq T of 80 to 100. T to T + 7 are
       uncorrectable, and the first of them decoded must trigger. At this
       load T to T + 3 can all be dropped, so T and T + 4 are each held back
       until the summary of the seq 21 before them. At most five codewords
       of their slice are then undecided, and both must be decoded, so every
       trial captures on T. T stops before its last beat until the write
       has completed (16 ring_clk cycles after its answer), and must not be
       summarized by then. The trigger's summary must come after that point,
       so the write lands first at every ratio of ring_clk to clk. In the
       full run with the simulator's seeds 1 to 3 at period_ns 0.833 the
       write completed 382 to 589 cycles after T's start, T was summarized
       241 cycles after that, and T was held back 3 to 66 cycles. A
       seventh trial clears and sets ARMED, with cause 1 enabled, while 40
       such codewords are in flight, and the first codeword after it is
       uncorrectable. The 40th stops after 8 beats until both CONTROL
       writes have completed (16 ring_clk cycles after each answer), so
       it is open when ARMED is set at any ratio of ring_clk to clk. Before
       that the writes followed the 40th codeword, and at 1.2 GHz every
       summary could leave first. Every decoded codeword of the trigger's window is
       held, with its content as sent. The case passes on the RTL of cf12c33
       too, with the simulator's seed 1 at period_ns 1.0 and 0.833. It
       misses the change of frz_seq, because at that RTL the seven codewords
       before the trigger were still in their slots at the freeze in every
       trial. Since T is held open, the input is idle while the write lands,
       and the trials no longer meet the write with codewords flowing. A
       bench that sends T's last beat at once fails both write checks in
       five of the six trials at period_ns 0.833.

       choice has four trials of full codewords one every 17 cycles with 0
       to 10 errors and eight with 15 from seq 90, the first decoded of
       which triggers on TH_SYMBOLS = 15, with INTERVAL_LENGTH 0. The bench
       rebuilds each slice's slots from its pins. A decoded codeword holds
       its slot from its start until the summary of the seq 3 past it, and
       until the release if the capture holds it. A start's choice is made
       on the edge that ends the fourth cycle after its start beat at the
       top's pins, and a summary decides on the edge that ends its cycle at
       the sum port. A start with no FREE slot is dropped, during a capture
       as at any other time. A codeword dropped with a FREE slot open at its
       choice edge fails, but on the freeze's own edges, and so does a
       decoded one that had none. Before the settled-capture rule was
       removed, such a decoded codeword was allowed during a capture when
       an unheld undecided slot was open, and the rebuild named that
       codeword as given up. The case then has 34 short trials of 64 such
       codewords from empty slots with the same settings and no capture,
       checked in the same way. Their slots first run full near seq 50, and
       a gap of 0 to 33 cycles, one more in each trial, before seq 44 moves
       the starts there against the decisions over two codeword times. The
       case needs at least one start whose only open slots were decided on
       its choice edge. With the simulator's seeds 1 and 2 the full repair
       run had 11 and 20 such starts on the RTL of 6d31532, against 1 and 4
       without the short trials, and 4 and 5 on the RTL of 2308d0d, whose
       slots turn over after three summaries instead of seven. The RTL of
       cf12c33, which put such a slot into the choice one edge later, drops
       those starts and fails. A scratch copy of the slot unit of 19f464e
       with only its window and decision changed to those of 2308d0d, which
       keeps the settled-capture rule, fails the case at its first capture
       (seq 148 took a slot at slice 0 with none free, simulator seed 1).

       freeze_drop sends codewords at the nominal rate, each with 15 errors,
       with INTERVAL_LENGTH 16 and TH_SYMBOLS 15, so that every summary
       fires cause 0. RELEASE is written after 180 codewords and again after
       each of eight captures, and the first summary after each release
       freezes again. The codewords of each round have 0 to 7 of their
       errors in positions 536 to 543, which delays their summaries by as
       many cycles, so the freezes meet starts in each of their first
       cycles. No codeword may be dropped. Once the summary of T + 8 has
       left, all twelve codewords of each window must be decoded and held.
       Before the settled-capture rule was removed, the codewords before the
       trigger whose slots the capture before had given up were excused,
       and had to be gone from every slot. At the end the slots are rebuilt
       as in the choice case. A release reaches the slices between two
       summaries, so a choice edge between them splits the rebuild into two
       orders of events, one with the release come and one without, and the
       starts and drops after it keep the orders that allow them. The RTL of
       cf12c33 drops a start in the cycle of a freeze and fails. The scratch
       copy of 19f464e's slot unit with the new window passes this case
       (simulator, seed 1), because at the nominal rate its give-ups took no
       codeword that a later window needed.

       late_release sends codewords with cause 1 enabled and INTERVAL_LENGTH
       0. An uncorrectable codeword (seq 16) starts a capture, and a second
       one, T, starts 1,500 to 3,000 cycles later, in steps of 300 over six
       trials. RELEASE is written after T's start, so that the release
       reaches fec_stats while T is decoded and T's summary freezes again.
       In the first six trials the codewords come at the nominal rate, one
       every 25.6 cycles, and every correctable one has 15 errors. No
       codeword may be dropped, and all twelve codewords of [T - 3, T + 8]
       must be held, each read back in row 0 and one more and T - 3 to T in
       every row. The write is issued 0 to 80 cycles after T's start, in
       steps of 16. The release acts about 100 ns after the write is issued
       and T's summary left 242 cycles after its start in every trial, so a
       write later than about 100 cycles would land after that summary at
       period_ns 0.833. In six more trials the codewords come back to back,
       one every 17 cycles with 0 to 10 errors, drops are allowed and every
       decoded codeword of the window must be held. There the write comes 80
       to 180 cycles after T's start, in steps of 20, so that the release
       lands near the trigger's summary, and four uncorrectable codewords
       stand for the first trigger and eight from T for the second. The
       capture read back from TRIG_STATUS must be of the first decoded one
       of them summarized after the release acted, which is no earlier than
       the write's nine bytes and no later than 16 ring_clk cycles after its
       answer. On 19f464e the case fails at its first trial, where the slots
       of T - 7 to T - 4 are held and T + 5 to T + 8 are not. Besides that,
       with the simulator's seeds 1 to 3 at period_ns 1.0 and 0.833, 19f464e
       lost a decoded codeword of [T - 3, T + 4] from every slot in 11 of the
       36 back-to-back trials (T - 3 in nine of them, T - 2 or T - 1 in the
       others) and one of [T - 7, T - 4] in 23. It lost none in the 36
       nominal-rate trials. There the release lands 80 to 180 cycles before
       T's summary, and a give-up of T - 7 needs the release to land after
       the choice edge of T + 9, 8 cycles before that summary. The scratch
       copy of 19f464e's slot unit with the new window fails the case too,
       in the back-to-back trial at 2,700 cycles (seq 172, T - 3, not held,
       simulator seed 1).
     - passes on the RTL of 2308d0d and on the second stepping's sources,
       each with the simulator's seeds 1 to 3 at period_ns 1.0 and 0.833,
       and in Verilator in the sign-off command's bench check of the base,
       the grade and the second stepping on commit 08e9b4d. The bench of
       6d31532 passed the same runs on its own RTL. Before T was held open,
       seed 1 at period_ns 0.833 on the second stepping's sources failed in
       the enable trial 200 cycles after the start of seq 89. Its TRIG_ENABLE write completed after that seq's
       summary, so seq 90 triggered.
       Before T + 4 was held back, seed 2 failed in the enable trial 200
       cycles after the start of seq 85, whose four uncorrectable codewords
       were all dropped, so that nothing triggered. A drop of T or T + 4
       fails the summary check, but no run has dropped either of them yet.

Error values reach the top's ports only through their bit counts and lanes,
and a wrong value with the same population count on the same lane passes
these runs. The testbench of fec_slice below compares them in full.

fec_stats also has a testbench of its own (tb/fec_stats_tb.sv), which its
sign-off configuration runs as an extra bench. It drives the four result
ports with inputs that the interface specification allows and the slices
never send, and checks every output with the summary reference of the top's
testbench. The top's stop and the four slice stops ahead of fec_stats are
modelled as one register each that decrements the hop count, so frames reach
fec_stats at position 5. The results are generated by the testbench with
random positions, bursts and values, and every record kind, and each summary's
framing, dropped and uncorrectable bits are also compared with the record
sent. In every run and every cycle, frz_seq must equal the seq of the latest
summary and change only in a cycle with sum_valid, and it must be 0 from 4
cycles after rst_n falls until the first summary after the reset. frz_valid
must come with sum_valid, non-zero causes in sum_data[59:56] and frz_seq equal
to that summary's seq. Release 1.5's RTL (cf12c33), which drove the merge's
next seq plus 15 while no cause could fire, fails every run on this check from
the first cycles after the power-up reset. Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Run
     - Checks
     - Status
   * - +test=gaps
     - Six batches of 48 mixed results with idle cycles inside each result
       in 20% to 40% of cycles and up to 20 cycles between results,
       INTERVAL_LENGTH 40 and all four causes enabled. Every summary, one
       frz_valid per capture with the seq of the summary that started it,
       the counters and TRIG_STATUS over the ring, and all 64 words of
       intervals 1 and 4. Then bursts of 1 to 15 errors with a gap after
       half of their beats.
     - passes
   * - +test=order
     - Slice 0 held back for 400 cycles while the others queue their
       results, the slices in reverse order, header-only results and
       15-error results back to back at one beat a cycle, ab_select 1,
       three INTERVAL_ADVANCE writes during traffic with the histograms of
       the intervals they close, and traffic while disarmed with no
       trigger.
     - passes
   * - +test=resets
     - Three core resets of 40 cycles with results in flight. sum_valid,
       trig_fire and frz_valid are 0 from 9 cycles after rst_n falls, the
       registers read their reset values, and traffic from seq 0 follows.
       Then a ring reset alone during traffic, which leaves the summaries
       unchanged.
     - passes
   * - +test=frz
     - Mixed results with TRIG_ENABLE 0 while armed, then disarmed with
       causes 0 and 1 enabled, with no capture in either. TRIG_ENABLE
       written to 2 and back to 0 over the ring, and ARMED set and cleared,
       each while results flow and a summary comes during the write. The
       results around each change are never uncorrectable, so the change
       decides no summary, and those queued after it include uncorrectable
       ones, which start exactly one capture after the enable or the arm.
     - passes

The specification bounds frz_valid at 16 cycles after fec_stats accepts the
last beat of the triggering codeword. The intake holds two beats for each
slice, so a result that arrives ahead of an earlier codeword of another slice
completes its handshake and then waits for the merge. In the order run this
took 24 cycles (seq 85 of slice 1, taken while slice 0 was still held back),
so the testbench counts the bound from the later of that handshake and the
summary of the codeword before it. The interface specification, section 2.5,
also says that res_ready rises only for the slice whose beat is taken next,
while the intake raises it for every slice with a free buffer entry. Both
statements are open against the documents, and no check relies on either.

fec_slice has a testbench of its own as well (tb/fec_slice_tb.sv), run as an
extra bench of that level on one slice at position 2 of the ring, with the
other stops modelled as in fec_stats_tb. Sign-off runs it in its coverage and
mutants checks, whose run without a mutant must pass, and its bench check
runs the top's testbench on u_slice0 alone. It drives the cw\_ ports as the
interface specification, section 2.5, allows, with seqs stepping by 4, and
compares every beat of the result stream, header and entries, with
decoded.hex. While res_valid is high and the beat has not moved, res_valid,
res_last and res_data must hold. It plays fec_stats on frz_seq, with the seq
of the latest result taken plus a lead, and keeps frz_seq one short of a
trigger's seq until its freeze, as the summary order of fec_stats does. Its
slot checks take the window of a trigger T as W = [T - 3, T + 8] and a
codeword as decided once frz_seq is 3 to 32,767 past its seq. A slot in
DONE_WAIT is never taken, and a start that finds no FREE slot is dropped,
during a capture as outside one. A FREE slot whose seq frz_seq has passed
by 2^15 or more must read without valid content. Its runs are listed below.
Every run passes on the RTL of ebd57d1 in the simulator, at period_ns 1.0
and 0.833 with seed 1, and in the Verilator build of the sign-off coverage
check at period_ns 1.0.

On release 1.6's RTL (19f464e) the runs window, burst, protect, choice,
freeze and abort fail, and results, backlog and framing pass (simulator runs
with seed 1). Each failing run meets a codeword that the window
[T - 7, T + 4] holds and the present one does not, or the reverse. The abort
run also fails its own checks on the input of the abort repair. With
cw_abort one cycle after frz_valid, SLOT_2 reads HELD, held and without
valid content for seq a + 8, and the run fails there with the design's
assertions off as well, in the simulator and in Verilator. With them on,
the assertion that no slot is held without valid content stops the run at
that case in Verilator. A copy of the present RTL without the compare-edge
repair fails the abort run in exactly the cases with cw_abort one cycle
after frz_valid and passes every other run. Copies with one drop condition
taken out fail the freeze run, at H3 and J1 without the compare-cycle drop
and at H4 without the apply-cycle drop. A copy that leaves a slot decided on
an edge out of that edge's choice fails choice, and one that decides at 2
past fails window, protect and freeze. These copies are not kept in the
repository. On the RTL of releases 1.4 (a2b2069) and 1.5 (cf12c33) the five
slot runs and abort fail as well, and on 1.4 backlog and framing still fail
on the order queue's overflow assertion.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Run
     - Checks
     - Status
   * - +test=results
     - All 512 codewords of the set, starting 120 cycles apart with idle
       cycles between beats, so that every start finds a free slot, and
       res_ready low in a quarter of the cycles. Every 37th codeword is cut
       short by cw_abort at a different beat and must give a framing record.
       DECODED, DROPPED and FRAMING over the ring.
     - passes
   * - +test=backlog
     - res_ready held low while seven codewords with 15 errors fill the
       slots and 36,956 more are started and cut short, each of which is
       dropped. With up to 4,095 records an entry and none joining the head
       entry (specification, section 4.2.6), they take all 16 entries of the
       order queue without overflowing it. The whole stream is then taken
       and compared. The records taken move frz_seq round the seq range
       after the seven slots are freed, so each must then read FREE, not
       held and without valid content, with frz_seq less than 2^15 past it.
       More codewords follow, and the counters are read. fec_stats never
       holds res_ready low for this long.
     - passes
   * - +test=framing
     - res_ready held low behind one decoded codeword while 5,000 one-beat
       codewords are each cut short, with starts 4 cycles apart. The framing
       records share order-queue entries behind the decoded one, and the
       whole stream is compared once res_ready rises.
     - passes
   * - +test=window
     - Seven isolated codewords, of which frz_seq must leave the four oldest
       FREE and the three youngest, 2 past and behind, in DONE_WAIT.
       Capture A holds those three, four codewords follow during it, then
       the release, three more, and a codeword that starts 4 cycles before
       the freeze of capture B. B must hold the oldest codeword of its
       window with its content. frz_seq has passed that codeword by 2 only,
       and the new codeword would take its slot if it were FREE.
     - passes
   * - +test=burst
     - Six codewords, then a seventh whose result waits behind a low
       res_ready because the trigger's summary has not come, ten codewords
       of 1 to 3 beats, each cut short, and one whole codeword, all before
       the freeze. They use one slot, every other slot keeps its content,
       and the freeze holds the slice's two codewords of its window with
       their content, which are HELD once their results have been taken.
     - passes
   * - +test=protect
     - One slot at a time against frz_seq, across the wrap of 2^16: DONE_WAIT
       while frz_seq is behind or 0 to 2 past, for 3,000 cycles, and FREE at
       3 past, also after the root gate has closed. A held slot is HELD at
       once and, at the release, FREE or in DONE_WAIT by the same rule. In a
       capture whose slots are all held or undecided a start is dropped and
       every slot reads as before, as outside a capture. A freeze after the
       release then holds the oldest of the undecided codewords, whose slot
       the settled-capture rule of release 1.6 would give to that start.
     - passes
   * - +test=choice
     - A slot freed on an edge is taken by a start in the next cycle. With
       seven slots undecided in DONE_WAIT, frz_seq decides the oldest one
       cycle before a start, outside a capture and during a capture, where
       that slot is the only one open. Two runs of ten cut-short codewords,
       with the next start 1 to 3 cycles after each cw_abort, each end in a
       whole codeword and use one slot, first with every slot FREE and then
       with that slot the only one open. The other slots must read as
       before, and no start may be dropped.
     - passes
   * - +test=freeze
     - Starts in the cycles of a freeze (interface specification, section
       7.4), with frz_valid at the ports in cycle f. A start in cycle f
       takes a FREE slot of decided content and is held with the window,
       also at a freeze that comes with the release. A start in cycle f + 1
       does not take the slot of frz_seq - 3, which the freeze itself
       decides. It takes an older FREE slot, or is dropped where it has no
       other, and that codeword ends HELD with its content. A start in cycle
       f + 2 with that slot, by then a window candidate, as its only choice
       is dropped as well. At a freeze that comes with the release, a start
       in cycle f + 1 whose choice is the slot that the release gives back
       is dropped, and that slot ends HELD with its content.
     - passes
   * - +test=abort
     - A codeword cut short after eight beats at a freeze, each case after a
       core reset, with cw_abort from one cycle before frz_valid to seven
       cycles after it. The first case is the input of the abort repair:
       a and a + 4 decoded and taken, frz_seq then at a + 5, a + 8 cut short
       and frz_valid for a + 7, so that cw_abort one cycle after frz_valid
       meets the compare edge. Once the capture has settled, the slot of
       a + 8 must be FREE, not held and without valid content, no slot may
       be held without valid content, and exactly the window's codewords
       are held. In the other cases a codeword N starts in the cycle after
       cw_abort, with the trigger at a + 7, whose window holds N, at a + 3,
       whose window does not, and at a + 7 with every other slot busy behind
       a low res_ready. N must not be dropped, must take the slot of a + 8
       and must be held exactly when it lies in the window, and HELD or in
       DONE_WAIT once its result has been taken. At the release every held
       slot must clear.
     - passes on the RTL of ebd57d1. With slice_slots of ccf7366 in its
       place the three cases with N and cw_abort two cycles after
       frz_valid fail (simulator, seed 1).
   * - +test=abort_apply
     - The two cases of the abort run with T = a + 7 and cw_abort two
       cycles after frz_valid, alone. That cw_abort acts on the apply edge,
       and the slot of the cut-short codeword becomes FREE on that edge. It
       must then be first in the choice (specification, section 4.2.1), so
       that N takes it and is not dropped with every other slot busy.
     - passes on the RTL of ebd57d1, and fails on that of ccf7366
       (section 3.7)

   * - +test=wrap
     - Slot states against a frz_seq that moves by more than half the seq
       range. The bench moves it with the records of codewords cut short after
       one beat, to 3 past each record taken, so the slice's own seqs keep
       their order and each step opens the root gate as traffic would. In the
       long capture a freeze at s + 15 holds s + 12, s + 16 and s + 20, which
       stay HELD while 10,000 such codewords take frz_seq from s + 23 to
       s + 40,023. At the release all seven slots must be FREE, the three
       released ones without valid content, and seven whole codewords then
       start 26 cycles apart. Each must be decoded and wait in DONE_WAIT, with
       none dropped. After a core reset p and p + 4 are left FREE with their
       content while 16,382 codewords cut short take frz_seq round the range.
       SLOT_n must show each valid at 32,767 past and not valid at 32,768. For
       p + 4, frz_seq reaches 32,768 past 200 cycles after cw_wake falls and
       200 cycles before two reads of its slot, and only the second read is
       judged, because the first opens the gate. Five new codewords from p then
       wait in DONE_WAIT, a freeze at p + 1 has the window p - 2 to p + 9, and
       X starts in the cycle after frz_valid with the slot of the old p first
       in the choice. X must take that slot and not be dropped, and exactly the
       new p, p + 4 and p + 8 must be held, with their content as sent. Every
       result is compared, and the counters are read after the long capture and
       again at the end. No whole codeword is decoded while frz_seq makes its
       long moves. A held slot records its decision on an edge of the gated
       clock, and in a copy of the run in which frz_seq moved 40,000 seqs in
       steps of 1,000 with cw_wake low and s + 20 still undecided, that slot
       went back to DONE_WAIT at the release. At the top every fourth seq is
       the slice's own (specification, section 4.1), so its codewords and
       records open the gate while frz_seq passes through the decided range. No
       run tests a held slot whose whole decided range passes with the gate
       closed.
     - passes on the RTL of ccf7366 with the simulator's seeds 1 to 3 at
       period_ns 1.0 and 0.833, and in Verilator in the sign-off coverage
       check, with that build also run at period_ns 0.833 (seed 2) and with
       seed 3. With slice_slots of 2308d0d in its place each case fails in the
       simulator (seed 1). The slots of s + 12 to s + 20 return to DONE_WAIT at
       the release and the last three of the seven codewords are dropped, p
       still reads valid at 32,768 past, and the old p and p + 4 are held
       beside the new p, p + 4 and p + 8, with X dropped. That RTL was not run
       in Verilator.

3.2 Start of a run
------------------

Every run starts with both reset pins low at time 0 and releases them after
their minimum lengths of 40 ns and 60 ns. The design's assertions are
switched off at time 0 and switched on 20 clk and 4 ring_clk cycles after
the later release, when the synchronizers and distribution stages have
passed both resets to every unit. From a random start state a unit's own
reset is unknown or low at the first edges, and its assertions would fire on
arbitrary state. Later resets in a run leave the assertions on, because every
unit is then in a known state and each assertion is gated by its unit's
reset. The summary monitor and the ring receiver are enabled at the same
point, so no output is judged before the first reset has acted, and no check
rests on the initial value of a bench variable.

The sign-off command's gate-level check runs every run on the synthesized and
the final netlist of each level, from three random starts and from all ones.
In run bench-03 all 16 of these items passed at each level. In signoff-01,
before the assertions were held off, every run had failed at its first edges.
The four-state reset simulation of section 5 starts the netlists from
unknown values as well.

3.3 Results of run bench-03
---------------------------

Run bench-03 is the sign-off command's lock, design, bench, gatesim, mutants
and coverage checks, run at -j 3 one level at a time on the RTL of commit
8b210fb, which c6e6a9d leaves unchanged, the final netlists of route-02 and
the testbench described here. Its figures are listed below by level.

==============================  ===========  ===========  ===========  ========
Figure                          fec_slice    fec_stats    dunite_fec   Limit
==============================  ===========  ===========  ===========  ========
eight bench runs together       6.3 s        5.5 s        3.5 s        40 s
gate-level items passed         16 of 16     16 of 16     16 of 16     all
mutants caught, all             25 of 30     24 of 30     29 of 30     26
mutants caught, control         18 of 20     18 of 20     16 of 20     14
lines covered                   99.4%        100%         99.4%        90%
branches covered                100%         100%         99.8%        90%
wall time of the level's run    813 s        682 s        1169 s
==============================  ===========  ===========  ===========  ========

The time of the bench runs is the sum of the simulator's wall times in the
command's own build at -O1. The workload run printed FIGURE throughput_gbps
248.3 at every level, with 100 of its 512 codewords dropped. Every review
finding keeps its covering run. The partitions miss the bar of 26 mutants
over all modules, fec_slice by one and fec_stats by two, and section 3.4
gives the reasons. The gate-level check still ends FAIL on its open item,
which no longer matches a failure.

Run bench-04 repeated the lock, design, bench and mutants checks of
dunite_fec at -j 3 on the RTL of commit 2a753cb with the testbench of this
revision, which adds the phase captures of the trigger run. All four checks
passed. The eight runs took 4.4 s together, the workload run printed FIGURE
throughput_gbps 248.3, and the top's draw caught 29 of 30 mutants over all
modules and 17 of 20 in control. The same run repeated the lock, design,
bench and gatesim checks of fec_slice, and all 16 gate-level items passed on
the synthesized and final netlists.

3.4 Mutants
-----------

Each survivor of the partitions' draws was examined for a test that the
specification allows, at the top or at the partition alone. Mutant 99 of
fec_stats, which gave a codeword with a single error the interval-threshold
flag of the codeword before it, is caught by the trigger run. Mutant 105 of
fec_slice is caught by the errors run. Mutant 91 of dunite_fec, which left
out of a capture the slots of slice 0 whose seq has the same upper bits as
frz_seq - 7, is caught by the trigger run since its captures at every phase
of frz_seq were added (run bench-04).

The partitions' draws of run bench-03 were repeated on commit 7485ecc with the
same survivors. For each survivor the sign-off command tries to prove from a
start of zeros that no output changes, with 20 s of CPU time a proof, and the
proof logs of that repeat give the proof column below. The class follows the
result. In class (a) the proof found an output difference and a test must
show it, in class (b) the proof was left undecided and no test shows the
change, and in class (c) no input allowed by the interface specification can
show the change at an output. A reset at a partition's port needs two edges to
reach its registers, so a difference in frame 0, 1 or 2 comes from the start
of zeros, which is not the reset state of either partition (work_held and
the sweep's frame_position in fec_stats, for example, reset to 1 and 33).
Such a survivor is classed by its behaviour after a reset. The survivors of
run bench-03 at the partitions and of run bench-04 at the top are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 7 24 13 6 40

   * - Level
     - Mutant
     - Change
     - Proof
     - Class
     - Reason
   * - fec_stats
     - 14
     - stats_analysis, longest[0] set in a cycle without a beat
     - difference in frame 12
     - (a)
     - Shows when a result reaches the merge with a gap between its beats,
       which a slice never sends. The gaps and resets runs of fec_stats_tb
       catch it.
   * - fec_stats
     - 6
     - the root clock gate's enable stuck at 1
     - difference in frame 0
     - (c)
     - Power only. After a reset the gate never closes, so the sweep frame
       runs on while fec_stats is idle and stands at another phase when
       results or a ring access come. That moves the end of an interval hold
       and the ring slot of an access by some cycles, within the 34 to 67
       cycles and the 16 ring_clk cycles that the specifications allow, and
       no check that they support can tell the two apart.
   * - fec_stats
     - 16
     - stats_registers, bit 31 of UNCORRECTABLE stuck at 0
     - undecided
     - (b)
     - Needs 2^31 uncorrectable codewords, which take 2^32 cycles even as
       header-only results at fec_stats' own ports. The register cannot be
       preset.
   * - fec_stats
     - 20
     - stats_intake, a state bit inverted in the busy term
     - difference in frame 1
     - (c)
     - The busy term is 1 in every cycle outside a flush, so after a reset
       the gate never closes, as under mutant 6.
   * - fec_stats
     - 24
     - stats_accumulator, bit 3 of the hist0 bin 8 count stuck at 0
     - undecided
     - (c)
     - A sweep takes each bin's count every 34 cycles. A codeword with 8
       corrected symbols is a header and 8 entries and takes 10 cycles in
       the merge, so at most 4 reach bin 8 between two takes, also at
       fec_stats' own ports.
   * - fec_stats
     - 28
     - stats_registers, core_ack without its reset
     - undecided
     - (c)
     - core_ack differs only in the cycle after the first reset edge of
       stats_registers, one or two edges after rst_n falls, because
       core_request, answered and the slot strobes are 0 from that edge.
       In that cycle the ring stop's core half is in reset from the
       unregistered rst_n port, which holds core_req, the acknowledge
       toggle and access_done at 0. Only a reset shorter than about three
       edges could show it, against 39 at the partition. Survived the
       minimum-length resets of run bench-06.
   * - fec_stats
     - 107
     - ring_stop, access_done stuck at 0
     - difference in frame 83
     - (a)
     - Not shown by any test. core_wake then falls with core_ack, but the
       access counts as activity and holds the gate of fec_stats open until
       the end of the next sweep frame, so its registers still see core_req
       fall. The check keeps no trace of the difference, and no case after
       a reset was found that shows it.
   * - fec_stats
     - 110
     - fec_stats, the activity term of the sweep stuck at 1
     - difference in frame 1
     - (c)
     - Power only. After a reset the gate never closes, as under mutant 6.
   * - fec_slice
     - 7 (6 since bench-05)
     - slice_order, head_valid without its reset
     - undecided
     - (c)
     - The queue's indexes clear at the first edge of a reset, and
       head_valid follows at the second. In the cycle between, slice_result
       is held by the same reset, so the extra head_valid only writes stage
       entry 0, which is written again before it is read, and raises the
       busy term while the gate is open anyway. A reset of the minimum
       length lasts 39 edges at the slice. Survived run bench-06, which
       resets the slice with the order queue full.
   * - fec_slice
     - 12
     - slice_decoder, the second Chien context's busy term inverted in the
       wake logic
     - undecided
     - (b)
     - Power only as far as traced. While that context is busy, its
       codeword's slot is DECODING and holds the gate open, and otherwise
       the term only opens the gate more often.
   * - fec_slice
     - 16
     - fec_slice, the slot, reader and result terms of the wake logic stuck
       at 1
     - undecided
     - (b)
     - The gate never closes after a reset. No register of the slice was
       found that changes while the slice is idle with its gate open, but
       neither the proof nor a test settles it.
   * - fec_slice
     - 19
     - the root clock gate's test enable stuck at 1
     - difference in frame 0
     - (b)
     - After a reset the gate never closes, as under mutant 16.
   * - fec_slice
     - 23
     - slice_root_queue, the root allowance of 7 taken as 5
     - undecided
     - (a)
     - The Chien pass stalls while more than 5 roots would be queued instead
       of 7. This lengthens passes with dense roots and shows in a
       codeword's latency. The errors run's exact isolated latency check
       catches it (run bench-07: seq 68, 15 entries, took 250 cycles against
       248).
   * - fec_slice
     - 91
     - slice_wake, release_pending set during reset
     - difference in frame 2
     - (c)
     - One release in the first cycle after a core reset, when nothing is
       held. A frz_valid in the last cycle of the reset is cleared by the
       reset too, and one after it acts after the release.
   * - fec_slice
     - 92
     - slice_order, the decode flag written at every edge
     - undecided
     - (b)
     - The write goes to the free entry at the write index, which is live
       only with all 16 entries taken. That needs about 1,800 records behind
       one waiting codeword (specification, section 4.2.6), which fec_stats
       never allows. The backlog run of fec_slice_tb fills the queue so and
       catches it.
   * - dunite_fec
     - 3
     - slice_reader, release_row stuck at 0 in the row count of slice 0
     - not kept
     - (a)
     - The reader then requests the next row one cycle late after a row is
       released. With few errors per codeword the buffer hides the cycle,
       and the back-to-back window of the trigger run measured 79.1 cycles a
       codeword and slice against 80.1 without the mutant. In the workload
       the rate fell from 248.3 to 232.9 Gb/s, with 123 instead of 100
       codewords dropped, in the mutant build of run bench-04 rerun by hand
       with the workload alone. That is above the specification's
       minimum of 212.5 Gb/s, and its bound of 83 cycles a codeword holds
       only where the syndrome pass sets the rate, which the workload's
       bursts and heavy codewords do not keep to. A probe build of this
       testbench, not a recorded run, measured 85.8 cycles a codeword and
       slice from seq 128 to 448 of the workload without the mutant. After
       the slice rate fix (specification, section 1.3) the workload run
       checks each slice's mean summary spacing against 80 cycles (section
       5.1), which catches the mutant: slices 0 and 2 took 83.06 and 82.21
       cycles against 80 +- 0.89 (run bench-07).
   * - dunite_fec
     - 94
     - stats_analysis, the interval count added in every cycle after a
       header
     - not kept
     -
     - The beat held after a codeword without entries is a header with a
       count of 0, so nothing is added.
   * - dunite_fec
     - 104
     - slice_solver, the syndrome window loaded in every idle cycle
     - not kept
     -
     - The window is loaded again in the cycle of syn_valid, so the idle
       loads are overwritten before use.
   * - dunite_fec
     - 107
     - stats_analysis, the busy term stuck at 1
     - not kept
     -
     - Power only. The term feeds the idle tracking of the sweep and an
       assertion, which mutant runs leave out.

Run bench-06 added resets of exactly the minimum length at the partition
ports to both unit testbenches, at every phase of a ring access and in the
middle of results, codewords, captures and full queues. No survivor was
caught. In its draw of fec_slice, mutant 16 survived because the time limit
of the top's trigger run came out at 22 s against 16 s in bench-05, so
fec_slice stands at 24 of 30 and fec_stats at 25 of 30.

The proof logs of the top's draw in run bench-04 were not kept, and its rows
keep the reasons given then, which were not examined again, so they have no
proof result or class. Several survivors of the partitions only hold a root
clock gate open longer. The idle power script of section 5 fails when the
root clock gates stay open, but sign-off counts only testbench runs against
mutants.

A plain run of a partition counts its own testbench together with the top's
in its mutants and coverage checks, where every run of both must pass with no
mutant on. Its bench check runs the top's testbench only. A run with
--release counts the top's testbench alone, where mutant 14 of fec_stats and
mutant 92 of fec_slice survive again. The checks of dunite_fec rest on the
top's testbench alone.

Run bench-05 is the sign-off command's mutants check and then its bench and
coverage checks of both partitions at -j 3, fec_stats on commit c5e1ab3,
which adds fec_stats_tb, and fec_slice on commit 26ca7e8, which adds
fec_slice_tb. Its figures are listed below, with those of the top's
testbench alone in parentheses where they differ.

==============================  =============  =============  ========
Figure                          fec_slice      fec_stats      Limit
==============================  =============  =============  ========
unit testbench runs together    0.76 s         0.6 s
mutants caught, all             25 (25) of 30  25 (24) of 30  26
mutants caught, control         19 (18) of 20  18 of 20       14
lines covered                   99.4%          100%           90%
branches covered                100%           100%           90%
==============================  =============  =============  ========

Mutant 14 of fec_stats was caught by the resets run, and a build of
fec_stats_tb against the same mutated design, run by hand, failed the gaps
run under it as well. Mutant 92 of fec_slice was caught by the backlog run.
The other survivors of run bench-03 survived again. The eight runs of the
top's testbench passed at both levels. The times of the unit testbenches are
the simulator's wall times in the mutants check's build.

Run bench-05 then repeated the mutants check of fec_slice on commit 6b6a5bb,
which brings in the two RTL changes listed in the specification, section 1.3.
Both runs of fec_slice_tb passed on that RTL. The changes moved part of the
draw, and it again caught 25 of 30 over all modules and 19 of 20 in control.
The survivors are listed below by their earlier numbers where they are the
same mutant.

======  =======  ==================================================================
Number  Earlier  Change
======  =======  ==================================================================
6       7        slice_order, head_valid without its reset
11      12       the second Chien context's busy term inverted in the wake logic
13               slice_result, ended[1] stuck at 1 in the test for one free result
                 buffer, which only delays the start of a Chien pass
19      19       the root clock gate's test enable stuck at 1
23      23       slice_root_queue, the root allowance of 7 taken as 5
91      91       slice_wake, release_pending set during reset (control)
======  =======  ==================================================================

The proofs of 6, 11, 13, 19 and 23 were left undecided. Mutant 16, which
holds the root clock gate open, now counts as caught because the trigger run
hung under it. Repeated by hand, that run passed in 12.1 s against 1.1 s
without the mutant, so the catch is the check's time limit meeting a slower
simulation with the gate always open and not a failed check. It is counted
in the 25.

3.5 Coverage
------------

In run bench-03 the eight runs reached 99.4% of the RTL's lines and 100% of
its branches at fec_slice, 100% of both at fec_stats, and 99.4% of lines and
99.8% of branches at the top. The lines that no run reaches are in
gf_power_list of gf_pkg, which runs only at elaboration, and the wrap of
top_event_counter (lines 30 and 31), which needs 2^32 events. No coverage
exclusion is needed.


3.6 Second stepping
-------------------

The testbench of the second stepping is this testbench with the patch
eco/tb.patch, which the build applies to a copy together with the RTL
change. The patch adds the run +test=saturation, makes the summary
monitor's hist2 counts saturate at 2^48 - 1 with a sticky flag per lane that
only a core reset clears, and changes the expectation of the ring run's
full-scale test. It also sets the stepping in bits 7:0 of the expected ID to
0x02, so every run that reads ID expects 0xDF0C0002 where the base expects
0xDF0C0001. The runs are otherwise unchanged. The configuration of the
second stepping must list +test=saturation among its runs.

The ring run of the base revision ends with that full-scale test. It presets
the hist2 word of lane 14 in the current interval to 12 below full scale,
low half then high half, and sends two codewords with 10 bit errors on that
lane. The word must read 2^48 - 3 after the first and 7 after the second,
and ECO_OVERFLOW must read 0. With the patch the second read must give
2^48 - 1 and ECO_OVERFLOW bit 14.

The saturation run works in interval 1 and then, after a core reset, in
interval 0. Each step and its checks are listed below. After every step up
to the core reset, all 16 hist2 words of the interval are read and compared with the
monitor, and ECO_OVERFLOW with the monitor's flags, so lanes that a step does
not touch are checked as well.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Checks
   * - Presets over the ring, while idle
     - Lanes 0, 6 and 15 at 3 below full scale, lane 9 at 20 below, lane 3 at
       1,000 below, lanes 4 and 10 at 2 below and lane 12 at full scale read
       back as written, and no flag is set.
   * - One codeword on lanes 0, 6, 15, 9, 3 and 1
     - Lanes 0, 6 and 15 read 2^48 - 1 and their flags are set. Lane 9
       meets full scale exactly and sets no flag. Lane 3 ends 970 below and
       lane 12, visited with nothing to add, stays at full scale without a
       flag.
   * - More bit errors on lanes 0 and 12
     - The saturated word stays at 2^48 - 1 with its flag, and lane 12 sets
       its flag. The sweeps visit lane 9 at full scale with nothing to add
       and set no flag.
   * - One bit error on lane 9, with hist0, hist1 and hist3 words of the
       same codeword preset to full scale
     - Lane 9 sets its flag. The other SRAMs' words wrap to 0.
   * - Writes of 0 and of all ones to ECO_OVERFLOW, a ring reset, presets of
       a flagged lane to 5 and of another lane to full scale
     - The flags are unchanged after each.
   * - A codeword on lanes 4 and 10 that ends interval 1 through
       INTERVAL_LENGTH
     - Both words saturate in interval 1 and set their flags, INTERVAL reads
       2, and the first visits of interval 2 write plain counts with no new
       flag.
   * - A core reset alone
     - Every flag reads 0, and the words of intervals 1 and 2 read as
       before.
   * - Six ring reads of a full-scale word of interval 1, with codewords
       on lanes 7 and 15 arriving about every 37 cycles
     - The word reads 2^48 - 1 each time, and no flag is set.
   * - Presets in the same traffic, lanes 7 and 15 to 5 below full scale and
       lane 11 to full scale, with codewords after them
     - Lanes 7 and 15 read 2^48 - 1 and only their flags are set. Lane 11
       stays at full scale without a flag.
   * - Twelve flush trials, each after a core reset with lane 0 of interval
       0 preset 3 below full scale: a clean codeword, a gap of 0 to 33
       cycles in steps of 3, a codeword with one 10-bit error on lane 0
       that ends interval 0 through INTERVAL_LENGTH 2, and a clean codeword
       at once
     - The intake hold lies within 34 to 67 cycles. Lane 0 reads 2^48 - 1
       and ECO_OVERFLOW reads bit 0 alone after each trial. At least one
       trial must leave the error to the flush sweep, as the hold shows.
       All 16 words of interval 0 match the monitor after the last trial.

The flush trials tell the two sweeps apart by the intake hold. The last
codeword of a trial waits out the hold at the intake and costs 2 cycles in
the merge, so the hold is the spacing of the last two summaries less 2. The
sweep in progress at the boundary began 68 cycles less the hold before the
boundary, and a sweep visits bin 0 first. With a hold of 60 cycles or less,
that visit ended at least 4 cycles before the lane 0 error was merged, and
only the flush sweep can carry the error into interval 0. The gap moves the
boundary over the phases of the sweep. The step at the end of interval 1
does not tell the two apart, and two faults confined to the flush sweep
passed it (run bench-08). A preset of lane 15 in traffic lands
in the ring slot between that bin's read and its write (interface
specification, section 7.1), but the bench does not observe that cycle, and
the word's expected value holds for either order. A read of ECO_OVERFLOW in
the cycle in which a flag is set has a free order and is not checked. The
flags are checked only through their register, not in the cycle in which
they are set.

Run eco-bench-01 is the sign-off command's bench and mutants checks of
fec_stats, run at -j 3 on a scratch copy of commit a98024b with both patches
applied. All nine runs passed, in 5.4 s together, of which the saturation
run took 0.9 s. The mutants check caught 24 of 30 mutants over all modules
and 18 of 20 in control, the figures of the base revision, so it stays below
the bar of 26 for the reasons of section 3.4. The draw put one mutant into
the new logic, bit 10 of the flag update stuck at 0, which the saturation
run caught. The eight survivors (numbers 6, 15, 17, 21, 25, 29, 107 and 110
in this draw) make the same changes as the survivors of fec_stats in section
3.4, and none is in the saturation logic. The bench check with the patched
testbench on the base RTL failed the ring and saturation runs, and with the
unpatched testbench on the changed RTL it failed the ring run alone, at the
full-scale test. The unpatched testbench passed all eight runs on the base
RTL.

Two further draws of the same copy, with seeds 2 and 3, were made for the
new logic. Only the seed-3 draw put mutants into it, two of them. The flag
update inverted was caught by the ring run. The flag update enabled in every
cycle instead of at the sum load survived, because it differs only when the
read register holds a word that a ring read has just fetched while lane 15
has counts. The reads of a full-scale word in traffic were added for it, and
the seed-3 draw then caught it in the saturation run. The other survivors of
these draws lie outside the logic of the second stepping.

Each rule was also seen to fail once on a scratch copy of the changed RTL
with one fault put in by hand, none of them committed, and the testbench of
commit c99d26d. The faults and the first failure of the saturation run on
each are listed below.

============================================  ==========================================
Fault                                         First failing check
============================================  ==========================================
flag set on a sum of exactly 2^48 - 1         ECO_OVERFLOW after the presets (lane 12)
flag index one lane off                       ECO_OVERFLOW after the first codeword
flag follows each visit instead of sticking   ECO_OVERFLOW after the first codeword
flags cleared by a write to ECO_OVERFLOW      ECO_OVERFLOW after a write of 0
flags cleared by the ring reset               ECO_OVERFLOW after the ring reset
flags cleared at an interval boundary         ECO_OVERFLOW after the boundary
flags not cleared by the core reset           ECO_OVERFLOW after the core reset
hist0, hist1 and hist3 saturating too         hist0 word after the exact fit
============================================  ==========================================

Run bench-08 added the flush trials. Two faults confined to the flush sweep,
put by hand into scratch copies of the changed RTL, failed every trial and
had passed the saturation run of the earlier patch. They are listed below.

============================================  ==========================================
Fault                                         First failing check
============================================  ==========================================
flush sweep wraps hist2 instead of            lane 0 after the first flush trial
saturating
flush sweep sets no flag                      ECO_OVERFLOW after the first flush trial
============================================  ==========================================


3.7 Known weaknesses
--------------------

The weaknesses below are known and not closed. Each is stated with what was
run against it.

* The workload run's rate is taken between the least delayed summaries of
  the first and last quarters of its window. Where a quarter holds no
  summary that waited for nothing, the two delays differ and the rate
  moves. In a trace of run bench-08, over 952 other choices of window from
  seqs 64 to 196 up to seqs 400 to 508, the rate of slice 0 differed from
  the traced passes by up to 1.96 cycles. In the run's own window it
  differed by 0.21 cycles or less in every slice, where the window's first
  and last summaries gave up to 0.54. The allowance of one pass is the
  test's choice.
* The flush trials rest on the sweep of the specification (34 cycles, bin 0
  first) and on a margin of 4 cycles in classifying a trial. Only lane 0 is
  tested in the flush sweep. A trial whose error went with the sweep in
  progress is not classified, so that case is covered only by the step at
  the end of interval 1, which does not tell the sweeps apart.
* The summary monitor does not model a flush cut short by a core reset
  (specification, section 3.3). No run reads the interval that such a flush
  was closing, and a run that did would fail on the missing counts.
* The replacement of interval 0 after a core reset is checked once, from
  idle with 16 preset words and four codewords. The core resets in traffic
  are followed by no histogram read.
* Until the RTL change gives the second stepping's ID the stepping 0x02,
  its testbench fails on ID in the workload, idle, ring and resets runs, as
  it did in run bench-08.
* From runs bench-07 and eco-bench-01: only the 75 correctable codewords
  with X > 0 are sent isolated to every slice, the uncorrectable bound of
  226 to 240 cycles has never been seen to fail, and the write stall by
  phase is not checked. A preset of hist2 bin 15 in the ring slot between
  its read and write is not observed, a read of ECO_OVERFLOW in the cycle in
  which a flag is set is not checked, and the flags are read only through
  their register.
* The repair's slot rules are checked through SLOT_n over the ring, and
  frz_seq is never observed at the top. That slots wait for the decision
  whatever TRIG_ENABLE holds is checked at the top only by the errors run's
  slot states. That a start with no FREE slot is dropped during a capture,
  and never takes an undecided slot, is checked by the slot rebuild of the
  choice and freeze_drop cases and by the windows of late_release. The
  rebuild counts the FREE slots of each slice but no longer follows which
  of them a start takes, since every FREE slot's codeword is decided and
  lies in no later window. The slots that it allows are not compared with
  the slots read over the ring.
* The rebuild does not judge a drop whose choice edge lies within one edge
  before and two after a freeze, whatever slot the start would have taken.
  The specification allows a drop there only where the slot holds a
  codeword of the window, and that narrower rule is not checked at the top.
* At the nominal rate the late_release trials' releases land 80 to 180
  cycles before T's summary, and 19f464e lost no codeword of
  [T - 7, T + 4] in them. A give-up of T - 7 there needs the release to land within
  the 8 cycles between the choice edge of T + 9 and T's summary, which no
  fixed write time reaches at both core periods. The give-up rule is
  caught by the back-to-back trials and the choice case alone.
* second_capture writes its release four seqs ahead of the second window,
  because the ring takes longer than the three codeword times between the
  summaries of T - 3 and T. The codewords of the window before T are then
  still decoding when the release acts.
* The back-to-back case of the repair run checks each completed interval's
  decoded count against the monitor's, which counts the same summaries, so
  that sum adds no independent check to the word-by-word comparison.
* fec_slice_tb moves frz_seq one cycle after each result handshake, earlier
  than fec_stats can, and the release of a slot held while FREE cannot be
  reached with a frz_seq that fec_stats could drive, so no run tests it.
  The reset scenarios of its results run pulse freezes at seqs that a
  consistent fec_stats would not show, and pass. The window run takes the
  results of seqs after a trigger before the trigger's summary, and the
  protect run's capture without a FREE slot and the abort run's cases with
  every other slot busy set frz_seq past results not yet taken. The merge
  order of fec_stats allows neither.
* fec_stats_tb's check of frz_seq allows either the latest summary's seq
  or 0 in the first 3 cycles of a core reset, which is the outputs' quiet
  bound, not the single cycle that the RTL takes.
* The drop checks of the freeze run of fec_slice_tb (H3 and H4 beside the
  slot of frz_seq - 3 with no other slot, J1 beside the slot that a release
  gives back) pass on release 1.6's RTL as well, where those starts find no
  FREE slot at all. Each was seen to fail only on a copy of the present RTL
  with its own drop condition taken out (section 3.1). The choice, freeze
  and abort runs check exact cycles against one slice alone and are not
  repeated at the top.
* A cw_abort two cycles after frz_valid at the slice's ports acts on the
  apply edge, where the slot of the cut-short codeword is still a window
  candidate. Up to ccf7366 that edge's slot choice left every candidate
  out, so the slot entered the choice one edge later, against the
  specification, section 4.2.1, and a start in the next cycle took another
  FREE slot or was dropped (seq 45 of the window [40, 51] in the
  abort_apply run). The abort and abort_apply runs pass on the RTL of
  ebd57d1, which puts that slot first in the choice of its own edge. The
  interface specification, section 2.5, allows such a start, but the top's
  distributor sends a slice its next start at least 3 cycles after that
  slice's cw_abort. The case is therefore checked at the slice's ports
  only, and no run of the top reaches it.
* The top's runs exceed the plan's 40 seconds. The sign-off command's
  bench check of commit 08e9b4d reported 56 s for all runs of the base,
  65 s for the grade and 68 s for the second stepping, of which the
  repair run took 39 to 49 s. The changes to the window and the
  late_release case raised the repair run's simulated time at period_ns
  1.0 from 1.10 ms (the bench of 2308d0d on 19f464e) to 1.39 ms
  (simulator, seed 1). The runs of the bench of 2308d0d were not timed in
  Verilator.
* The nine sign-off runs of fec_slice_tb took 18.4 s together in Verilator at
  period_ns 1.0 and 21.4 s at 0.833, of which abort took 4.9 s and 5.9 s,
  on a machine loaded by other work. The two testbenches' runs have not
  been timed together. Since abort_apply joined the sign-off runs, the
  eleven have been timed only in the instrumented build of the sign-off
  coverage check on commit 77f3c4b, where they took 178 s of CPU time
  together, abort 40 s and abort_apply 2.6 s, on a loaded machine.


4 Sign-off
==========

Each level (fec_slice, fec_stats and dunite_fec) has its own sign-off
configuration, and the project writes no copy, wrapper or test of the checks
that the sign-off command makes. These include the testbench on the RTL and
on the netlists, coverage, mutants, equivalence, clock-domain crossings,
timing in both modes at the slow and fast corners, the port budgets of the
top, the power grid, IR drop, DRC and LVS. The throughput figure of the
workload run is a goal of the top's sign-off.

CI runs the lock, design and testbench checks on each landing, with mutants
from the first landing whose testbench passes and coverage from RTL freeze
on. It also runs the flow through global placement, an equivalence proof of
that netlist and the early sign-off of each level, and a short script that
holds the placed design and the flow's settings to the floorplan and scan
targets. It also places the compact derivative's slice and fec_stats, runs
the early sign-off of the derivative's three levels, and runs the floorplan
check and its self-test on the placed partitions of both outlines. For the
1.2 GHz grade it synthesizes the three levels at 833 ps and runs their
early sign-off.

The grade has its own configurations (fec_slice_1200, fec_stats_1200,
dunite_fec_1200 and the second stepping's fec_stats_1200_eco and
dunite_fec_1200_eco) with the same testbench, models and checks, run at the
grade's period from its design descriptions. The testbench is not changed
for the grade, so its known gaps above hold for it as they are. The
project's own checks of section 5 run on the grade's layouts at 833 ps in
the same ``make signoff``.


5 Project scripts
=================

The scripts below cover what sign-off does not. Each is seen to fail once on a
bad input before it is trusted.

.. list-table::
   :header-rows: 1
   :widths: 22 64 14

   * - Script
     - Checks
     - Status
   * - scan shift simulation
     - Each level's final netlist, and at the top the partitions' final
       netlists with it, is simulated in four states with scan_en at 1, as
       in the shift constraints. Both clocks are pulsed together with random
       scan inputs until every chain has been filled and flushed, and then
       each clock alone for 48 shifts. Each scan output must repeat its input
       exactly as many edges of its own clock later as its chain in the
       placement's chain list has flip-flops, inverted where that number is
       odd, and must hold while only the other clock runs. A scan output
       without a chain fails too, as does a scan flip-flop of a netlist that
       its chain list lacks or holds twice. Spare flip-flops (named spare_*)
       stay unclocked and off the chains for a later metal-only fix, so they
       are counted apart, and each must be on no chain with CLK, D, SI and SE
       held by a tie cell. The self-test takes one flip-flop out of the
       level's first clk chain in a copy of the netlist, and the check must
       fail on that chain alone. Where the level holds spare flip-flops, the
       self-test also leaves one out of the spare list, adds one to a chain
       and moves the scan input of one to a data net, and the check must
       fail on each.
     - written
   * - four-state reset simulation
     - The final netlist, and in a second run the RTL, starts with every
       register, latch and memory unknown, both resets low, scan_en at 0 and
       the other inputs at 0. The top's pins rise after 40 ns and 60 ns, and
       a partition's ports after the 39 clk and 5 ring_clk cycles that the
       top makes of those pulses. From 8 edges of its clock on, no control
       output may be unknown. These are sum_valid, trig_fire, ring_out_frame
       and ring_out_data at the top, res_valid, ring_out_frame and
       ring_out_data of a slice, and res_ready, frz_valid, sum_valid,
       trig_fire, ring_out_frame and ring_out_data of fec_stats. res_last,
       res_data, frz_seq, sum_data and trig_cause count only while their
       valid is 1. Register 0x0000 of every stop is then read over the ring,
       and each answer must be known and hold the reset value. The
       self-test cuts rst_n from its loads in a copy of the netlist, and the
       check must find a clk-domain control output unknown.
     - written
   * - GDS merge
     - The final DEF is streamed with the platform's layer map, and the
       standard cells' layouts and, at the top, the partitions' GDS are
       merged in. The merge fails on a cell without a LEF or a layout, the
       two SRAMs aside, and on a via of the DEF that is not placed as a via
       cell with shapes. It was seen to fail on a DEF with one via renamed,
       a DEF with one cell renamed and a partition GDS without its cell.
     - written
   * - flat timing (``scripts/flat_timing.tcl``)
     - The final netlists of the three levels are linked into one
       hierarchy, each partition copy with its own parasitics, and timed
       with the top's constraints in func and shift mode, one corner a
       session. The partitions' 10% derate on the typical-only SRAM views
       is added, since the top's constraints meet no SRAM. Setup is judged
       at SS and hold at SS and FF on paths between registers and SRAMs,
       and the worst slack through the ports of each partition is reported.
       Port paths are reported and not judged, because their budgets count
       from a mean clock arrival that the flat session takes over every
       register of the block, while the top's sign-off takes it over the
       top's own registers and judges them. A loaded driver without
       parasitics or an untimed endpoint fails the check. Its self-test
       delays the net into the worst setup endpoint and the clock of the
       worst hold endpoint by 100 ps beyond their slack, and each is caught.
     - written
   * - insertion delay (``scripts/insertion_delay.tcl``)
     - In the flat SS session, the insertion delay of every clk register
       (SRAMs and clock gates left out) is taken midway between its early
       and late arrival, which removes the 5% derates. Each register must
       see at most 595 ps. A partition's clk port, a hierarchical pin, is
       timed at the first cell input behind it, and must see at most 240 ps,
       and the registers at most 320 ps beyond it. The report gives the
       maximum, minimum and mean of each level and the spread over the
       block. Its self-test gives the root clock gate of fec_stats a delay
       of 400 ps, which is caught inside fec_stats.
     - written
   * - idle power (``scripts/idle_power.py``, ``scripts/idle_power.tcl``)
     - The idle and workload runs of the testbench are simulated on the RTL
       with registers starting at 0, once to find their windows
       (idle_start_ns to idle_end_ns, and workload_start_ns to
       workload_end_ns) and once more to dump the design under test in that
       window. The toggles and high times of every register, clock gate
       pin, SRAM pin and input of the final netlists are mapped by their RTL
       names, and any netlist pin that the dump lacks fails the check. The
       flat session at the typical corner propagates them through the
       logic, and standard-cell power (SRAMs excluded) of the idle window
       must be at most 15% of that of the workload window. Its self-test
       holds every clock gate open in the idle activity, the five root
       gates and, in the recovered base, the gates that synthesis inserted,
       which is caught (55.1% on the recovered base in run power-05). The
       root gates alone gave 14.9% there, since the inserted gates still
       stopped their banks (signoff-09).
     - written
   * - SLVT share (``scripts/vt_share.py``)
     - Standard cells in each final DEF, without filler, decap and tap
       cells, and for the whole block with each partition counted once a
       copy. At most 35% may be SLVT at each level and for the block. Its
       self-test makes 36% of the cells of fec_slice SLVT, which is caught
       at that level, and then all of them, which is caught for the block.
     - written
   * - floorplan and scan check (CI)
     - Die size and aspect ratio, partition outlines and utilization, channel
       widths of at most 12 um, the top's bands, pin sides and layers,
       routing layers of each level, macro orientation and keep-outs, chain
       count and length, chains that mix clocks or end on a synchronizer's
       first stage. Spare flip-flops are held apart from the chain coverage
       and checked as in the scan shift simulation. It runs on the placed DEF
       in CI and with ``--stage final`` on the final DEF, where filler and
       decap cells count in no utilization or strip density. Its self-test
       makes bad inputs from the design (a pin on the wrong edge, a turned
       macro, a chain of 401, a chain ending on a synchronizer's first stage,
       a chain out of its wired order, and where the layout holds spares a
       spare flip-flop left out of the spare list, added to a chain or with
       its scan input on a data net) and fails on each. The utilization
       targets are starting figures, so a final partition's utilization is
       reported and not judged. The self-test adds a die narrowed by a
       third, caught by the utilization of a placed partition and the ratio
       of the top. Each outline is held to its own starting utilization
       (``--outline``), and the self-test also holds a placed partition to
       the other outline's figure, which is caught.
     - written
   * - hand-off constraints (``scripts/handoff_sdc_check.tcl``)
     - Each SDC that ``make handoff`` writes, one a level, mode and corner,
       is read in a plain OpenSTA session with the kit's Liberty files, the
       SRAMs' and partitions' views and the level's hand-off netlist alone.
       Every command must be one of SDC's own and name no path of the
       machine, a sourced file is refused, read_sdc must give no warning or
       error, every reference register must be clocked in the session,
       and input and output port paths must be timed, the output budgets
       from a reference register. Its self-test reads the top's committed
       func.sdc, which sources the sign-off command's helper, and the check
       must fail on the refused source, a file naming a reference register
       that the top lacks (``tests/cases/handoff_unknown_register.sdc``),
       on which it must fail for that register, and a shift-mode file whose
       budget on scan_in[0] counts from a register behind a clock gate held
       open (``tests/cases/handoff_gated_reference.sdc``), on which it must
       fail for the unclocked register.
     - written
   * - port budgets and ECO reserve
     - The partition port budgets of the specification, section 6.4, in each
       partition's constraints, and 150 ps of setup slack on the hist2
       increment path.
     - planned

The second stepping's testbench adds the saturation run, which presets hist2
words near full scale over the ring and checks the saturation and the
ECO_OVERFLOW bits (section 3.6).


6 Results of the project scripts
================================

The scripts of section 5 last ran in run signoff-04, the ``make signoff``
run of both revisions, on the final layouts of commit e09b442 and of its
second stepping. Every check passed on both revisions, and every self-test
made its check fail as required. The base revision gave flat setup +68.6 ps
at SS and hold +11.3 ps at FF, an insertion delay of 493.0 ps at most, a
register spread of 72.7 ps at SS and 45.2 ps at FF against bounds of 127.2
and 57.1 ps, idle power of 1.7% and no SLVT cell. The second stepping gave
the same but for shift-mode setup (+166.8 against +198.3 ps), the spread
(71.7 and 44.7 ps) and fec_stats' chain 2, which holds 182 flip-flops with
the 16 flags. The run record gives the figures of each level.
