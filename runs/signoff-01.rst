signoff-01: first whole sign-off runs of every level
====================================================

signoff-01 is the first whole run of the sign-off command on each level's
routed layout, one level at a time. The runs were made as the layouts and
the testbench changed, so each names its own inputs:

==========  ================================  ==================================
Level       Layout from commit                Testbench
==========  ================================  ==================================
fec_stats   21242d6                           as committed at 21242d6
fec_slice   20b2501                           a working copy during the bench
                                              rework (workload of 96 codewords)
dunite_fec  28b0505                           the same working copy
==========  ================================  ==================================

An earlier run of fec_stats on commit 4880ad3 decided two fixes before these
runs. Its extraction left 3,962 of 10,313 nets with partial parasitics::

    fail SS: 3962 of 10313 loaded nets have no or partial parasitics
    [WARNING STA-1648] ... instance u_ring_stop.ring_out_data\[0\]$_SDFF_PP0_:QN not found.

The final DEF carried register names such as ring_out_data[0]$_SDFF_PP0_
with bare brackets, which DEF takes as bus bits, so the SPEF read back no
longer found those instances. final.tcl now escapes them, and in a trial
extraction of the escaped DEF every loaded net was annotated. The same run
found 25 ports that met logic with no buffer; ports now get buffers that
repair keeps. The bench of fec_stats did not build there, because the
partition configurations lacked the other partition's SRAM model.

The layout and timing checks then passed at every level but two. The
figures below are the command's own.

==========  =========  =========  =======  ========  ========  ========  ======
Level       setup      hold       latency  skew      port      IR drop   power
            (ps)       (ps)       (ps)     (ps)      skew (ps) (%)       (mW)
==========  =========  =========  =======  ========  ========  ========  ======
fec_slice   +21.0      +11.4      318.7    31.4      24.8      0.30      14.87
fec_stats   +30.0      +9.0       259.8    15.8      12.5      0.23      18.14
dunite_fec  +93.2      +12.4      605.8    84.9      76.1      0.32      2.49
==========  =========  =========  =======  ========  ========  ========  ======

Setup is at SS and hold the worst of SS and FF, in both modes. The top's
latency and skew count only its own registers, which the tree balances to
the partitions' registers behind their clock pins. DRC (the kit's deck, the
stock blocks' rule classes aside), LVS by tracing, antenna, routing,
placement, grid, IR drop, slew and load, parasitics, equivalence, the RTL
comparison and the structure checks passed at every level. fec_slice's
coverage reached 100% of lines (879) and branches (371).

These items failed or stayed open:

- gatesim at every level. The design's immediate assertions fire at the
  first clock edges from the command's random start state, before the
  resets have reached the units, for example::

      %Error: slice_registers.sv:188: Assertion failed in
      dunite_fec_tb.dut.u_slice0.u_registers

  The RTL runs start from zeros and pass. The testbench has to hold the
  assertions off until both resets have been applied.
- coverage of fec_stats and the top: the bench build was killed for memory
  (9 to 10 GB each) beside other builds of the same run at -j 8 and -j 4.
- mutants in the partitions' own draws: 25 of 30 at fec_slice and 24 of 30
  at fec_stats, against 26. The top's draw passed.
- dunite_fec crossings: the distributed reset registers into the partitions'
  reset pins had no entry. They now have one (scheme other, since the
  partitions synchronize inside and their own runs judge it), and the old
  entry that named the top's resets by former names is gone.
- dunite_fec clocks: the east port registers (sum_data_q) are clocked 76 ps
  before the mean of the top's registers, against 50 ps. A routed tree
  repair brought the top's skew from 107 to 76 ps but took its setup slack
  from +91 to -3 ps, so it was not kept.
- levels and record, which need passing partition runs.

The run table gives standard-cell area for these rows. The bench runs took 98 to 139 s in all in these runs, over the 40 s that
the command asks for, which makes the gate-level and mutant runs slow.
