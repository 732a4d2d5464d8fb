bench-05: unit testbenches of fec_stats and fec_slice against the survivors
===========================================================================

The partitions' own mutant draws had left fec_slice at 25 and fec_stats at
24 of 30, against 26. Each survivor's proof log in the mutants check's folder
was read, and each was classed as a proof that found a difference, a proof
left undecided, or a change that no allowed input shows (verification plan,
section 3.4). Where the interface specification allows inputs at a
partition's ports that the other partitions never send, a testbench of that
partition alone was written and added to its configuration as an extra
bench: fec_stats_tb (gaps inside a result, slices out of step, back-to-back
results, three runs, 0.6 s) and fec_slice_tb (every result beat of the 512
workload codewords against decoded.hex, and a backlog of 2,396 dropped
codewords behind seven 15-error codewords, two runs, 0.76 s).

The sign-off command's mutants, bench and coverage checks ran at -j 3, on
commit c5e1ab3 for fec_stats and 26ca7e8 for fec_slice, and fec_slice's draw
again on 6b6a5bb with the slice rate changes.

==============================  ===================  ===================  ========
Figure                          fec_slice            fec_stats            Limit
==============================  ===================  ===================  ========
mutants caught, all             25 of 30 (was 25)    25 of 30 (was 24)    26
mutants caught, control         19 of 20 (was 18)    18 of 20             14
lines, branches covered         99.4%, 100%          100%, 100%           90%
==============================  ===================  ===================  ========

fec_stats_tb catches mutant 14 (the gaps and resets runs fail under it) and
fec_slice_tb mutant 92 (backlog run). Neither partition reaches its bar. The
survivors of fec_stats are a root clock gate held open (6, 20), a count bit
that needs 2^31 uncorrectable codewords (16, proof undecided), a hist0
accumulator bit that no allowed input reaches (24) and a reset hidden by the
minimum reset length (28). On the changed slice RTL, mutant 16 of fec_slice
counts as caught only because the trigger run met the time limit with the
gate held open; by hand the run passed in 12.1 s against 1.1 s.

The extra benches do not count under --release, where these two catches are
lost again.
