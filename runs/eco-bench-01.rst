eco-bench-01: the second stepping's testbench
=============================================

The second stepping makes hist2's counts saturate at 2^48 - 1 and sets a
sticky flag per lane in ECO_OVERFLOW (specification, section 11.2). Its
testbench change is eco/tb.patch: a saturation run, a summary monitor whose
hist2 counts saturate with one flag a lane that only a core reset clears, and
the ring run's full-scale test expecting 2^48 - 1 and flag 14 where the base
testbench expects the wrap to 7. The checks are listed in the verification
plan, section 3.6.

The sign-off command's bench and mutants checks of fec_stats ran at -j 3 on a
scratch copy of commit a98024b with both patches applied, and the bench check
of the base RTL with the base testbench.

===========================================  ==================================
Run                                          Result
===========================================  ==================================
patched RTL, patched bench                   9 runs pass, 5.4 s together
base RTL, base bench                         8 runs pass
patched bench on base RTL                    ring and saturation runs fail
base bench on patched RTL                    ring run fails at the wrap check
mutants, default draw                        24 of 30 all, 18 of 20 control
mutants in the new logic, default draw       1, caught (flag bit 10 stuck at 0)
mutants in the new logic, seed 3             2, both caught after a98024b
faults put in by hand                        8, each caught by the saturation run
===========================================  ==================================

The seed-3 draw's mutant that enables the flag update in every cycle first
survived: it shows only when the read register holds a word that a ring
read fetched while lane 15 has counts. Reads of full-scale words in traffic
were added for it (a98024b). The survivors of the default draw make the same
changes as the base revision's survivors of fec_stats.

Not checked: whether the boundary's last counts come from the sweep in
progress or from the flush sweep, the cycle in which a preset of bin 15 lands
between that bin's read and write, and a read of ECO_OVERFLOW in the cycle in
which a flag is set, whose order is free. The base monitor does not zero
interval 0's expected counts at a core reset, although the first visits
replace those words; no current run shows it.
