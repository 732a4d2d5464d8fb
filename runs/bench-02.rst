bench-02: shorter testbench runs, coverage and mutants
=====================================================

bench-02 is the sign-off command's ``--only lock,design,bench,mutants,coverage``
run on the testbench of commit 165f526 with the RTL of that commit, made at
-j 3 beside other jobs.

The eight runs took 98 s together in bench-01 and 48 s here. The workload
now sends the first 128 codewords of the set back to back, which fill
intervals 0 and 1, and the other runs wait less between phases. Every run
still ends BENCH PASS, and every review finding keeps its covering run.

==========================  =========  =========  =========
Figure                      bench-01   bench-02   limit
==========================  =========  =========  =========
bench runs together         98 s       48 s       40 s
bench_throughput_gbps       248.3      240.6      212.5 min
mutants caught, all         27 of 30   28 of 30   26
mutants caught, control     14 of 20   16 of 20   14
lines covered               -          99.8%      90%
branches covered            -          99.8%      90%
==========================  =========  =========  =========

The throughput is measured over a stream a quarter as long, which drops 16
of its 128 codewords where the longer one dropped 100 of 512; both offer
320 Gb/s. The unreached code is
the wrap of top_event_counter (lines 30 and 31), which needs 2^32 events.
The survivors are release_row in slice_reader, the drop gate of the push
seq in fec_slice and a window comparison in slice_slots. The runs still
take 8 s over the 40 s limit, and the whole check took 34 minutes at -j 3,
most of it in the Verilator builds, which is why coverage is not yet in
CI.
