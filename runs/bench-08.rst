bench-08: interval 0 at a core reset, the flush sweep, the workload rate and the stepping in ID
===============================================================================================

Four gaps of the top testbench were closed. The summary monitor kept interval
0's expected counts across a core reset, although the first sweep visits
after the reset replace those words (specification, section 3.3). It now
zeroes them, and the resets run presets 16 words of interval 0, resets the
core, sends four codewords and compares all 64 words (15b0e45). The
workload run's rate check divided the span from a slice's first to its last
decoded summary, so it rested on two delays that vary by about 122 cycles.
It now measures between the least delayed summary of the window's first
quarter and that of its last quarter, against the same 80 cycles and one
pass of allowance (64924c2). The expected ID is built from a stepping
constant, 0x01 (154f53c). The second stepping's testbench patch sets it to
0x02, adds twelve flush trials to the saturation run, and is made again
against the bench as it now stands, so that it applies without offsets
(6077d53).

A flush trial ends interval 0 on a codeword with one 10-bit error on lane 0,
whose word is preset 3 below full scale, and a clean codeword follows at
once. That codeword waits out the intake hold, so the spacing of the last two
summaries less its 2 merge cycles gives the hold, and with it the phase of
the sweep in progress at the boundary. A hold of 60 cycles or less shows that
the sweep in progress had visited bin 0 before the error was merged, so only
the flush sweep could carry it. A gap of 0 to 33 cycles, in steps of 3, ahead
of the boundary codeword moves the boundary over the sweep.

The sign-off command's bench check ran at -j 3 on commit 6077d53, for the
base top (build/so-bench) and for the second stepping's top on the source
copy that ``make eco-source`` made with both patches (build/so-bench-eco).
The base top passed 12 of 12 items. The second stepping's top failed its
workload, idle, ring and resets runs on ID alone (1, 2, 5 and 13 checks),
reading 0xDF0C0001 against 0xDF0C0002, because the RTL patch does not yet set
the stepping. Its other five runs passed, the saturation run in 2.17 s.

The figures before the change come from the same check on commit 318925e
(build/so-bench-before), the flush faults from scratch builds of the earlier
patch, and the errors of the rate from a trace described below. The rate
errors are absolute values in cycles a codeword.

==========================================  ============================  ============================
Figure                                      Before                        After
==========================================  ============================  ============================
workload, cycles a codeword, slices 0 to 3  79.93, 79.76, 80.67, 79.68    80.39, 80.33, 80.40, 80.01
same, reader slowed by one cycle a row      85.08, 83.53, 84.19, 83.46    85.26, 84.20, 83.83, 84.09
error against the traced passes             0.54 at most                  0.21 at most
error, 95% of 952 other windows             1.39 at most (slice 2)        0.93 at most (slice 1)
flush trials left to the flush sweep        none run                      10 of 12, holds 34 to 65
flush-only faults, saturation run           both pass                     both fail every trial
resets run, simulated time                  150 us                        206 us
eight base runs together                    15.3 s                        12.9 s
==========================================  ============================  ============================

The traced passes come from a scratch copy of the RTL and bench that
printed each syndrome pass start and each summary, not committed. The pass
rate over the window was 80.38, 80.29, 80.51 and 80.00 cycles, because some
passes start late (up to 105 cycles apart). Over 952 other windows, from
seqs 64 to 196 up to seqs 400 to 508, the worst error of the new rate was
1.96 cycles in slice 0, against 1.80 for the window's ends. The run times
are the simulator's wall times in the command's build on a shared machine.
The figure first_beat_after_core_reset_cycles moved from 3 to 2, because the
new reset step comes before it, and stays within its limit of 6.

Each new check was seen to fail on a scratch copy, none committed. The
copies and their first failures are listed below.

==============================================  ===================================================
Copy                                            First failure
==============================================  ===================================================
old monitor, base RTL                           hist0 interval 0 bin 0 read 2, expected 0x1000002
first sweep after a core reset adds             hist0 interval 0 bin 0 read 0x1000002, expected 2
reader requests its next row a cycle late       slice 0 took 85.26 cycles, 80.0 +- 1.16 expected
flush sweep wraps hist2 (changed RTL)           gap 0, hold 46: lane 0 read 0x6
flush sweep sets no flag (changed RTL)          gap 0, hold 46: ECO_OVERFLOW read 0, expected 1
bench with a hold limit of 33 cycles            no flush trial left the error to the flush sweep
bench with 4 merge cycles for a clean codeword  gap 12: intake held for 32 cycles
changed RTL with ID 0xDF0C0002, base bench      ring and idle runs fail on ID
==============================================  ===================================================

On the last copy the patched bench passed all nine runs. The slowed reader
is the change of the top's mutant 3 (verification plan, section 3.4). The
two flush faults had passed the saturation run of the earlier patch, whose
boundary step at the end of interval 1 does not tell the sweeps apart.

Not run: the mutants, coverage and gate-level checks, so the draws of
bench-07 and eco-bench-01 were not repeated with these runs. Still weak, as
the verification plan, section 3.7, lists: the rate moves where a quarter of
the window has no summary that waited for nothing, the flush trials test
lane 0 alone and classify by the specification's sweep with a 4-cycle
margin, the monitor does not model a flush cut short by a core reset, and the
second stepping's testbench fails on ID until the RTL change lands.
