repair-02: window codewords, slot choice and drops at a freeze on release 1.5's RTL
===================================================================================

Release 1.5's RTL (cf12c33) still lost data in three ways on inputs that the
specifications allow. While no cause could fire, fec_stats drove frz_seq
with the merge's next seq plus 15, so every accepted codeword was decided at
once, and a cause enabled or ARMED set while codewords flowed could find the
seven codewords before its trigger reused. The slot choice, registered one
cycle ahead of the writer, took in a slot freed on an edge only one edge
later, so a start in the next cycle was dropped beside a free slot. And
every start in the first two cycles of a freeze whose slot held valid
content was dropped, which at the nominal rate dropped about one codeword
in twelve freezes.

The repair was judged in the simulator (seed 1 unless named) on the
benches of the working tree, whose new runs and cases were written from the
changed contract. The sign-off command then ran the top bench in Verilator.

Changes
-------

The changes are listed below by commit.

=======  =============  ===============================================================
Commit   Module         Change
=======  =============  ===============================================================
588e1b2  stats_trigger  frz_seq carries the latest summary's seq in every cycle, whatever
                        ARMED and TRIG_ENABLE hold; the merge's seq output is gone
588e1b2  slice_slots    a slot freed on an edge, by its decision or by a cw_abort, is in
                        the choice of that edge, and an aborted slot comes first
588e1b2  slice_slots    a start in the cycle of freeze_go is dropped only for a slot
                        taken under the settled-capture rule, and one in the next cycle
                        only for the slot of frz_seq - 7
0b30ac0  slice_slots    a held slot already decided becomes FREE at the release edge and
                        is in its choice; the start after freeze_go is dropped only where
                        its slot's content lies in the window
5034b54  flow           the grade's ECO taps are BUFx4f (below)
=======  =============  ===============================================================

588e1b2 alone still dropped seq 445 of the repair run's freeze_drop case
with seed 2, at the nominal rate, next to the freeze of seq 434 that came
soon after a release. The held slots passed through DONE_WAIT for one edge
at the release, and no undecided slot was offered while the release was
pending, so the start in the next cycle found an empty choice. 0b30ac0
mends that, and the case passes with seeds 1, 2 and 3.

Tests
-----

Each new run or case below fails on cf12c33's RTL and passes on 0b30ac0's,
unless its row says otherwise.

=========================  ==========================================  =====================================
Bench, run or case         cf12c33                                      0b30ac0
=========================  ==========================================  =====================================
fec_stats_tb, frz check    fails every run; first miss "frz_seq        passes gaps, order, resets (Verilator)
in every run and run frz   changed from 0 to 15 at cycle 118 with no    and frz
                           summary"
fec_slice_tb, choice       15 of 927 checks fail (a start dropped       passes
                           beside a slot decided on its edge; a run
                           of cut codewords uses two slots)
fec_slice_tb, freeze       11 of 2,248 checks fail (starts dropped      passes
                           beside FREE slots of decided content)
top bench, repair choice   "seq 106 dropped at slice 2 with 1 slots     passes
                           free"
top bench, repair          seq 1233 dropped in the cycle of the         passes
freeze_drop                freeze on seq 1223
top bench, repair enable   passes as well (the write landed before      passes
                           T - 7 was reused in every trial)
top bench, errors          fails: the last seven codewords read FREE    passes
=========================  ==========================================  =====================================

The repair run passes on 0b30ac0's RTL and on the second stepping's
sources with seeds 1, 2 and 3, at the base's clock and at the grade's
(+period_ns=0.833). Three of its cases were made certain by construction
before that, since the sign-off's Verilator runs draw another random
stream: an enable trial holds its trigger codeword open until the
TRIG_ENABLE write has landed, the arming trial holds the last codeword of
the earlier period open until both CONTROL writes have landed, and
freeze_drop rebuilds the slots by DONE_WAIT entry, with a released held slot
entering again as the youngest. Before, the second stepping's sources at the
grade's clock failed the arming trial's precondition and the slot model
(seq 1410 kept where the model had it given up).

Two drop cases of the freeze run (a start beside the slot of frz_seq - 7
with no other slot, and a start at a freeze with the release) pass on
cf12c33 as well, which dropped every start in those cycles. Each was seen to
fail on a copy of 588e1b2 with its own drop condition taken out. The enable
case does not show the fault that it is for, and only the unit bench's frz
check fails on frz_seq running ahead.

Throughput
----------

A slot now waits for the decision of the seven later summaries whatever
TRIG_ENABLE holds, so at 320 Gb/s offered a slice's syndrome unit sometimes
waits for a written codeword. The workload run's figures are listed below.

============================================  ============  ============
Figure, workload run                          cf12c33       0b30ac0
============================================  ============  ============
FIGURE throughput_gbps                        264.4         258.4
FIGURE dropped_codewords                      66            81
cycles a codeword, slices 0 to 3              79.83 79.97   79.78 84.92
                                              79.74 79.57   82.41 82.31
FIGURE capture_dropped_at_nominal_rate        0             0
============================================  ============  ============

The workload's rate check keeps its lower bound of 80 - 80/D cycles and
now holds each slice to the nominal need of 102.4 cycles from above
(verification plan, section 3.1).

Settled-capture rule
--------------------

The rule stays as in release 1.5, since the ring cannot keep both what a
capture holds and what a freeze after the release may need. At the nominal
rate a codeword's summary comes about 240 cycles after its last beat, so at
a start each slice must keep the new codeword, about 2.4 in flight and 1 or
2 among the seven latest summaries, besides its three held codewords: 7.4 to
8.4 slots against seven. Dropping the new codeword instead would keep every
window whole but drop about one codeword in 16 during a long capture. The
freeze_drop case shows the rule at work: after seven of its eight releases
the new window missed 0 to 3 codewords that the capture before had given
up (seed 2), and the case checks that exactly those are gone.

Second stepping of the grade
----------------------------

On the repaired fec_stats layout of the 1.2 GHz grade, the metal-only
second stepping missed the 663 ps bound of hist2's write data by 17.5 ps and
its stage stopped. The worst path ran from u_update2.read_word[20] through
its tap, a BUFx2 driving 13.8 fF to the spare region in 92 ps, and five
spare gates:

.. code-block:: text

   1   13.8   73.4   92.1  612.0 v eco_tap_26/Y (BUFx2_ASAP7_75t_L)
   1    1.0   21.8   68.9  680.9 v spare_region_or4x1_8/Y (OR4x1_ASAP7_75t_L)
                            -17.5   slack (VIOLATED)

With BUFx4f taps in the grade alone the patch keeps 21.7 ps, and the base
grade's fec_stats keeps 15.3 ps of setup slack in the flow. The base's and
the derivative's patches keep 95.5 and 79.5 ps with their BUFx2 taps.

Not run
-------

Only seed 1 ran every bench in full, and only the repair, trigger, errors
and framing runs ran at the grade's clock in the simulator. The slice unit
bench's new runs ran in Verilator only within the sign-off.
