rate-01: decode rate and latency of a slice
============================================

rate-01 traced slice 0 under back-to-back input, to find why a slice took
85.8 cycles per codeword in part of the workload run where section 5.1 of
the specification derives at most 83. A probe bench, kept out of the
repository, drove the top in the simulator with the 512 codewords of the
workload run, one every 17 cycles, with INTERVAL_LENGTH 0 and no ring
traffic, and wrote the reader, syndrome, solver, Chien and result signals of
slice 0 in every cycle. A second mode sent 107 single codewords 700 cycles
apart, each codeword 0 of the vectors with chosen errors, and took the
latency from the cw port to the sum port. The sign-off command's bench check
of fec_slice and dunite_fec at -j 3 and the synthesis of fec_slice were run
on the RTL of the freeze and on commit 8b1bd40.

Over passes 9 to 96 a syndrome pass took 85.3 cycles on the frozen RTL: 68
groups, 14.3 cycles of write stall and 3.0 cycles waiting for the solver. The
write stall of one burst was 12 cycles, as the burst met the reader at phase
1 every time (specification, section 5.1), but 1.26 bursts stalled each pass
where one was expected. The extra bursts were dropped codewords. A dropped
codeword has no slot and writes nothing, yet its beats kept the grant from
the reader (g0 is the write enable, gr0 the refused grant)::

    2327 w1 g0 c0 p0 rq1 gr0 rg0 ar0 a0 r0 o0 sv1
    2328 w1 g0 c0 p0 rq1 gr0 rg0 ar0 a0 r0 o0 sv0
    2336 w1 g0 c0 p0 rq1 gr0 rg0 ar0 a0 r0 o0 sv0
    2337 w0 g0 c0 p0 rq1 gr1 rg0 ar0 a0 r0 o0 sv0
    2340 w0 g0 c0 p0 rq0 gr0 rg0 ar0 a1 r1 o1 sv1

The wait for the solver came from the result queue. The Chien unit started a
codeword only with no finished codeword in the queue, also when it and the
divider were empty and one buffer was free. A result of slice 0 that waited
for the in-order merge, because slice 1 was late, then held the solver in
its done state and the next syndrome pass for up to 48 cycles. Each slice's
stalls spread to the others in this way.

Commit 487d949 holds the ring SRAMs for the start beat of a dropped codeword
only, the cycle in which the writer learns that no slot is free. Commit
8b1bd40 lets the Chien unit start on one free buffer from the cycle after a
cycle in which neither it nor the divider held a codeword, with a registered
flag, so that loc_ready gains one OR term. Both are listed in section 1.3 of
the specification.

==================================================  ==========  ==========
Figure                                              Before      After
==================================================  ==========  ==========
cycles per syndrome pass, slice 0 (probe)           85.3        80.1
write stall per pass, cycles (probe)                14.3        12.0
wait for the solver per pass, cycles (probe)        3.0         0.0
decode rate of the probe's run                      251.7 Gb/s  263.8 Gb/s
bench_throughput_gbps, dunite_fec                   248.3       263.7
bench_dropped_codewords, dunite_fec                 100         74
bench_slice_cycles_per_codeword, dunite_fec         80.1        78.5
bench check, fec_slice and dunite_fec               12 of 12    12 of 12
fec_slice synthesis, cells                          36,483      37,477
fec_slice synthesis, area (um2)                     6,996.9     7,049.0
fec_slice synthesis, estimated slack at 1 ns        14 ps       28 ps
==================================================  ==========  ==========

The bench figures before come from a copy of the frozen RTL run beside the
worktree. Commit 487d949 alone gave 36,447 cells, 258.2 Gb/s in the probe
and 257.4 Gb/s with 85 drops in the bench check of dunite_fec, which passed. An earlier form of the second change, with the flag unregistered,
gave 37,833 cells, 7,101.3 um2 and the same rates.

The latency of the 99 isolated codewords with 0 to 15 errors was
226 + N + X cycles in every case, with X from the root-queue rule of section
5.2, and it did not change with the commits. The eight uncorrectable ones,
with 16 to 20 errors, took 226 cycles each. With the root allowance taken as
5 instead of 7 (mutant 23 of fec_slice), 22 of the 99 codewords came out 1
to 2 cycles late against that rule. With the start flag of commit 8b1bd40
set without regard to codewords in flight, and slice 0's results held back
for 400 cycles at the merge, the assertions of slice_result failed 299 times.
The committed form passed the same run. The testbench holds no result back
for that long, so its own runs would not have caught that fault.

Not run here: the mutants, coverage and gate-level checks, the equivalence
check and the layout of fec_slice, and the bench check of fec_stats, whose
RTL did not change. The one-cycle bound on a ring word read's delay is taken
from the RTL and was not measured. The settling of the write phase was seen
only at burst spacings of 68, 69 and 70 cycles, where the stall of a
written burst was 12 cycles in 103 of 107 bursts, 13 in 51 of 63 and 14 in
53 of 63. The latency under back-to-back input was measured
(240 to 379 cycles after, 240 to 427 before) but has no exact rule.
