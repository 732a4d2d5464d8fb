repair-01: merge rate, freeze protection and cause 2 on release 1.4's RTL
=========================================================================

Release 1.4's RTL (a2b2069) lost data in three ways. Framing and dropped
records took two cycles each in the merge and waited at every interval
boundary, so a run of one-beat codewords cut short every cycle overflowed a
slice's order queue after about 31,000 cycles (16,000 with INTERVAL_LENGTH
1). A slot left DONE_WAIT a fixed 192 cycles after its result was accepted,
and at once during a settled capture, so a slow merge, a freeze soon after a
release or a run of cut-short codewords let the writer overwrite a codeword
of the next window. Cause 2 compared the threshold as it stood, so raising
TH_INTERVAL after it fired armed it again.

The repair was judged in the simulator on the top's bench runs of the
working tree, with the bench of a2b2069, one seed, before the bench gained
its repair cases. Three designs were tried in turn.

Intervals
---------

The first design counted only decoded codewords in INTERVAL_LENGTH, so that
framing and dropped codewords could never end an interval and needed no
flush. The workload run then failed its model comparison from seq 64 on: the
drops of the run are set by timing, and the interval of every later codeword
moved with them, where the model and the vector files place intervals by
seq. The repair keeps INTERVAL_LENGTH as it was and gives the merge an
interval pointer of its own. An interval with no decoded codeword ends at
once, and the sweep follows the merge at the end of a sweep, reading 0 for
the intervals that it skipped. The workload, intervals and ring runs passed
with it.

Slot protection
---------------

A slot now waits in DONE_WAIT until frz_seq, the seq of fec_stats' latest
summary, is 7 past its own, since no later freeze can then hold it. With
that rule alone the workload run, which enables no cause, fell short of its
rate check. A probe counted the slot states of each slice over the run.

===========================================  ===========  ==============  ==============
Figure, workload run                         a2b2069      Protection by   Decided at once
                                                          frz_seq         with no cause
===========================================  ===========  ==============  ==============
FIGURE throughput_gbps                       263.7        258.8           264.4
FIGURE dropped_codewords                     74           80              66
cycles a codeword, slices 0 to 3             80.39 80.33  79.78 84.74     79.83 79.97
                                             80.40 80.01  82.26 81.47     79.74 79.57
slot-cycles in DONE_WAIT, slice 1            21,010       15,859          111
slot-cycles in WRITTEN or DECODING, slice 1  34,297       38,328          52,945
===========================================  ===========  ==============  ==============

Every slot waited for the slowest of the next seven seqs, in whichever
slice, so a late result in one slice held the slots of all four, and the
runs of drops that followed left the syndrome units without a written
codeword. With INTERVAL_LENGTH 0 the rates were the same (83.45, 81.89 and
81.70 cycles in slices 1 to 3), so the flushes were not the cause. While no
cause can fire no freeze can come, so fec_stats now shows every accepted
codeword as decided then, and the run passed.

The trigger run's nominal-rate capture then dropped seqs 72 to 75, one in
each slice. At the drop in slice 0, three slots held the window (seqs 44, 48
and 52), seqs 56 and 60 waited for their decision (frz_seq 62) and seqs 64
and 68 were decoding. Four slots occupied for about 436 cycles each cannot
take a codeword every 409.6 cycles. Once a capture has settled, a codeword
that finds no free slot now takes the oldest undecided slot outside the
window, and the run's capture dropped nothing (FIGURE
capture_dropped_at_nominal_rate 0). The cost is listed among the known
weaknesses of the release notes.

Trial layout
------------

``make views-fec_stats views-fec_slice views-dunite_fec`` on 91b33bc in the
working build, then ``signoff run --only slack,electrical`` and ``--only
power`` on each level, gave the figures below against signoff-09.

=====================  ==================  ==================
Figure                 signoff-09          91b33bc, trial
=====================  ==================  ==================
fec_stats setup, hold  +19.1 ps, +12.6 ps  +34.1 ps, +6.9 ps
fec_slice setup, hold  +60.3 ps, +8.1 ps   +54.0 ps, +6.4 ps
fec_stats power_mw     18.71               18.753
fec_slice power_mw     17.55               17.614
=====================  ==================  ==================

The top's trial gave +11.5 ps of setup and +12.6 ps of hold (signoff-09:
+11.4 and +13.0 ps). ``make GRADE=1200 views`` and ``make OUTLINE=compact
views`` on the same commit, with ``--only slack,electrical`` on each level,
gave the figures below.

=============  ======================  ======================
Level          Grade, setup and hold   Derivative, setup and
                                       hold
=============  ======================  ======================
fec_slice      +21.3 ps, +11.5 ps      +49.2 ps, +10.3 ps
fec_stats      +26.3 ps, +8.4 ps       +66.5 ps, +8.5 ps
dunite_fec     +78.1 ps, +7.1 ps       +102.9 ps, +11.9 ps
=============  ======================  ======================

Slack and electrical passed at all nine levels, and the base's slice and
fec_stats placed with no negative slack.
