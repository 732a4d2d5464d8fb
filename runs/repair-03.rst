repair-03: window codewords after a release and aborts at a freeze on release 1.6's RTL
========================================================================================

Release 1.6's RTL (19f464e) lost a window codeword where a trigger came soon
after a release. With the window [T - 7, T + 4], a codeword stayed undecided
until the summary 7 seqs later, and during a capture each slice had four
slots for that. At the nominal rate a slot was then occupied for about 17 +
L + 7t = 436 cycles against the 409.6 that four slots cover, so during a
settled capture a codeword that found no free slot took the oldest
undecided one, and a freeze within 7 seqs after the release missed that
codeword. A codeword cut short on the compare edge of a freeze also left
its slot HELD with no valid content until the release.

The repair was judged in the simulator on the benches of the working tree,
whose new runs and cases were written from the changed contract, and the
sign-off command ran the benches in Verilator.

Changes
-------

The changes are listed below by commit.

=======  =============  ===============================================================
Commit   Module         Change
=======  =============  ===============================================================
2308d0d  slice_slots    window [frz_seq - 3, frz_seq + 8], decision 3 seqs on, no slot
                        in DONE_WAIT taken during a capture; a slot cut short on the
                        compare edge is no candidate
ccf7366  slice_slots    the decision is kept until the slot is taken again; FREE
                        content loses its valid bit once frz_seq is 2^15 past it
ebd57d1  slice_slots    a slot cut short on the apply edge is in that edge's choice
=======  =============  ===============================================================

With twelve codewords in the window and three before its trigger, codeword
s + 16 of a slice finds a slot during a capture while L(s + 3) <= 13t - 12,
320.8 cycles at the nominal rate (specification, section 5.2). The review
of the change (design review, section 8) found the seq-wrap case fixed in
ccf7366 and the condition on close interval boundaries, and a long capture
came up while working that through. ebd57d1 comes from the abort_apply run
of fec_slice_tb, which failed on 2308d0d.

Tests
-----

Each new run or case below fails on the RTL named and passes on ebd57d1,
unless its row says otherwise.

=========================  ==============================================  ============
Bench, run or case         Failure on the earlier RTL                      Earlier RTL
=========================  ==============================================  ============
top bench, repair          "release 0 cycles after the start of seq 75,    19f464e
late_release               nominal rate: slice 0 slot 2 holds seq 68
                           outside the window of 75"; back to back, a
                           codeword of [T - 3, T + 4] lost in 11 of 36
                           trials and of [T - 7, T + 4] in 26 of 36
fec_slice_tb, abort        the slot of a + 8 HELD without valid content    19f464e
                           after a cut on the compare edge
fec_slice_tb, abort_apply  seq 45 of the window [40, 51] dropped beside    2308d0d
                           the slot freed by a cut on the apply edge
fec_slice_tb, wrap         held slots back in DONE_WAIT after a capture    2308d0d
                           of 40,000 seqs, three of seven later codewords
                           dropped; old FREE content held in an aliased
                           window
=========================  ==============================================  ============

At the nominal rate the late_release trials lose no codeword on 19f464e,
since the give-up of T - 7 needs the release to land within 8 cycles of T's
summary, and they fail there only on the new window. The back-to-back
trials and the choice case catch the give-up rule itself.

Throughput
----------

The decision now comes 3 summaries after a codeword in place of 7, so slots
turn over sooner. The workload run's figures are listed below, those of
ccf7366 from fec_stats' run in signoff-13, in Verilator, and those of
19f464e from run repair-02.

============================================  ============  ============
Figure, workload run                          19f464e       ccf7366
============================================  ============  ============
FIGURE throughput_gbps                        258.4         257.9
FIGURE dropped_codewords                      81            78
cycles a codeword, slices 0 to 3              79.78 84.92   79.61 84.78
                                              82.41 82.31   83.36 81.18
FIGURE capture_dropped_at_nominal_rate        0             0
============================================  ============  ============

Not run
-------

No bench run has two interval boundaries close together during a capture,
which the specification's count says drops one codeword in each slice. The
late_release case was run with simulator seeds 1 to 3 at both core periods,
and the slice bench's runs with seed 1.
