bench-07: exact isolated latency and the back-to-back rate in the top bench
===========================================================================

The slice rate fix (run rate-01) gave the specification exact figures: an
isolated correctable codeword's latency from its last beat at the cw port to
its summary is 226 + N + X cycles (section 5.2), an uncorrectable one takes
226 to 240 cycles, and a slice at one codeword every 17 cycles starts a
syndrome pass every 80 cycles (section 5.1). The top bench had held each
summary only to 1,000 cycles, so fec_slice mutant 23 (the root allowance of
7 taken as 5) and the top's mutant 3 (a row request one cycle late) survived.

The errors run now sends codewords of tests/cases isolated, each last beat in
the cycle after the expected summary of the one before, and checks each
latency to the cycle, with X computed both from the root-queue rule and from
its closed form. The workload run checks each slice's mean summary spacing
over seqs 64 to 511 against 80 +- 80 / (K - 1) cycles.

The sign-off command's mutants check ran at -j 3 on fec_slice and dunite_fec,
and its bench and coverage checks on dunite_fec, on commit 05bec08.

==============================  ============================  ==================
Figure                          Result                        Limit
==============================  ============================  ==================
fec_slice mutants, all          26 of 30 (23 now caught)      26
fec_slice mutants, control      18 of 20                      14
dunite_fec mutants, all         30 of 30 (3 now caught)       26
dunite_fec mutants, control     17 of 20                      14
isolated latencies checked      737, all exact                226 + N + X
slice means, workload           79.93, 79.76, 80.67, 79.68    80 +- 0.89 or so
throughput, workload            263.7 Gb/s                    212.5 Gb/s
bench time, eight runs          5.7 s (slice), 14.4 s (top)   40 s
==============================  ============================  ==================

Under mutant 23 the errors run failed with "isolated seq 68 (slice 0, 15
entries) took 250 cycles, expected 248". Under mutant 3 the workload run
failed with slices 0 and 2 at 83.06 and 82.21 cycles a codeword.

Not checked: only the 75 correctable codewords with X > 0 pass through every
slice, the others through one slice each, because all 2,051 took the errors
run to 11 to 15 s. The uncorrectable bound of 226 to 240 cycles has never
been seen to fail. The write stall by phase (section 5.1) is not checked.
The rate check's allowance of one pass is the test's choice, and a
summary's delay after its pass was seen to vary by about 122 cycles in the
workload, so the check rests on the delays at the window's two ends. The top
mutants run used a build whose isolated pass sent all 512 codewords through
every slice; no mutant was caught first by the errors run, so the verdicts
stand for the final bench, which was not rerun for mutants.
