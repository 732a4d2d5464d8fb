bench-06: minimum-length resets in the partitions' unit testbenches
====================================================================

Two survivors of the partitions' draws lose a reset: mutant 28 of fec_stats
(core_ack in stats_registers) and mutant 6 of fec_slice (head_valid in
slice_order, mutant 7 in run bench-03). Both had been put down to the minimum
reset length. The interface specification now gives that length at the
partition ports, 39 clk cycles of rst_n and 5 ring_clk cycles of ring_rst_n,
so both unit testbenches were given resets of exactly that length.

fec_stats_tb starts its resets run with a power-up reset of 39 and 5 cycles
and nothing before it, then applies core resets in the middle of a result,
with the intake buffers full behind a late slice 0, during a capture, during
a flush and at four other moments, each followed by a check of every register
and of traffic from seq 0. A write and a read request to TH_INTERVAL are sent
with a core reset starting 0 to 170 clk cycles after the frame, in steps of
7, so that the reset meets every byte of the frame and the handshake. A
result frame for a completed read is sent into a reset at 8 phases, and a
write, an INTERVAL_ADVANCE and a read request meet a ring reset at 16 phases.
Two core resets 1, 5 and 9 cycles apart, two ring resets 1 and 3 cycles
apart, and a ring reset inside a core reset follow. fec_slice_tb does the
same ahead of its results run, with resets in an input codeword, in a decode,
in a result, with the order queue and both result buffers full behind a low
res_ready, and during a capture, and with its ring accesses to STATUS holding
a capture.

Throughout, sum_valid, trig_fire, frz_valid, res_valid, res_ready and the ring
outputs must be 0 from 4 cycles after a fall (section 8 of the interface
specification, less the four cycles of the top's reset stages), res_ready
must be high again once the reset ends, and every register must read its
reset value. The answer to a frame must agree with where its bytes 1 and 8
met the reset at the stop: IN_RESET only within the reset or the 4 ring_clk
cycles after it, nothing performed after the reset unless byte 8 came after
the reset ended, a pending read either cancelled (IN_RESET once, then
NO_READ) or completed with the value before the reset, and an access across
a ring reset performed once or not at all, with NO_READ on the first frame
after it. All checks passed on the RTL from a start of zeros, of ones and
from a random start. In the mutants check's builds the resets run of
fec_stats_tb went from 0.06 s (bench-05) to 0.49 s and the results run of
fec_slice_tb from 0.92 s to 2.2 s, so the unit testbenches take 0.9 s and
2.5 s together, beside about 4.7 s for the top's eight runs.

The sign-off command's mutants check then ran at -j 3 on commit 6f5e4fa for
fec_stats and 8a81941 for fec_slice, and its bench and coverage checks after
it on 8a81941. The bench check passed 12 of 12 items at both levels.

==============================  ===================  ===================  ========
Figure                          fec_slice            fec_stats            Limit
==============================  ===================  ===================  ========
mutants caught, all             24 of 30 (was 25)    25 of 30 (was 25)    26
mutants caught, control         19 of 20 (was 19)    18 of 20 (was 18)    14
lines, branches covered         99.4%, 100%          100%, 100%           90%
==============================  ===================  ===================  ========

No survivor was caught. Mutant 28 of fec_stats changes core_ack only in the
cycle after the first reset edge of stats_registers, which comes one or two
clk edges after rst_n falls, because the partition registers the reset and
the root gate opens on it. From that edge core_request, answered and the slot
strobes are 0, so core_ack's next value is 0 with or without its reset. In
that one cycle the ring stop's core half is held by its own reset, taken from
the rst_n port without a register, which forces core_req to 0 and holds the
acknowledge toggle and access_done. access_start needs core_request, which is
already 0. The difference therefore reaches no register and no output unless
rst_n is low for fewer than about three edges.

Mutant 6 of fec_slice changes head_valid only in the cycle after the first
reset edge of slice_order, since the queue's indexes clear at that edge and
the count is 0 from then on. slice_result is held by the same reset in that
cycle, so the extra head_valid can only write stage entry 0, which is written
again before it is read, and raise the busy term while the gate is open for
the reset anyway. A reset of one edge would be needed to show it, and the
slice's registered reset lasts 39 edges. The case with the order queue full at
the reset, which leaves head_valid at 1 under the mutant, was run and passed.

Mutant 91 of fec_slice (release_pending set during the reset, control draw)
survived as before. Mutant 16 of fec_slice, which holds the root gate open
and had counted as caught in run bench-05 only through the time limit of the
top's trigger run, survived this time. The command set that run's limit to
22 s against 16 s in bench-05, because the clean trigger run took 2.4 s on
the loaded machine, and the mutated run finished within it. The loss of one
catch is therefore not caused by the new tests, and bench-05 had already
found that the trigger run passes under mutant 16.

Two points of the interface specification do not match the design. After a
core reset SLOT_n keeps the seq of its last content in bits 15:0, against the
reset value 0 in the slice's register table, so fec_slice_tb compares only
bits 31:16 (FREE, not held, no valid content, as the specification's section
3.3 states). The row of section 7.5 for a core reset that starts between
byte 1 and byte 8 of a write says that the write is accepted and performed
after the reset. At the minimum length the stop sees the reset for about four
ring_clk cycles starting two or three cycles late, so a reset that starts
after about byte 2 still covers byte 8 at the stop, and the answer is then
IN_RESET with nothing taken, as the first row of the table allows. This
follows from the ring stop's RTL, and which outcome each phase of the sweep
gave was not traced. The
testbenches accept either outcome near the reset and check that the status and
the register agree.

The new checks were seen to fail by rerunning the mutants check's builds by
hand with caught mutants. Under mutant 15 of fec_stats (res_ready of one
slice inverted) the resets run failed with "4 cycles into a core reset: ...
res_ready 4", and under mutant 17 (a bit of TH_INTERVAL's write data) it
failed with "op 1, core reset 63 cycles after the frame: TH_INTERVAL
3c5a9e71 after status 1". Under mutants 1 and 102 of fec_slice the results
run failed the slot check after a reset ("SLOT_6 read 0004ffff, not FREE
without content"). Probes with RTL changed by hand were started and stopped
before their builds finished, so no reset-specific fault other than the
drawn mutants was injected.
