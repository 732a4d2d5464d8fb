power-02: register clock gating from the workload's activity
============================================================

The breakdown of release 1.3 (power-01) put the registers' own power first
among the levers that need no RTL change: 2.23 mW of a slice's 4.61 mW of
standard cells and 1.06 mW of fec_stats' 1.77 mW, most of it the clock
pins of registers that hold. Synthesis now turns the shared enables of
register banks into clock gates of the library (specification, section
15.3). Two ways of choosing the banks were laid out on the base's
floorplan and measured with ``signoff run signoff/LEVEL.toml --only power``,
each in its own build folder:

* by enables alone: every bank of 4 to 24 bits with a timed enable, gate
  ICGx4_ASAP7_75t_R, no weight on power
* from the workload's activity: the same limits, with the RTL workload run's
  dump of the level's ports over the nominal-rate phase read by synthesis
  and a weight of 2 on power, so that a bank whose enable is on for most of
  the phase keeps its multiplexer

The second is the release's setting (tools/synth.tcl, Makefile
BASE_CLOCK_GATING and BASE_POWER_WEIGHT, commit af45025). Both are
compared below with release 1.3 (signoff-08). Power is sign-off's
power_mw, the SRAMs' assumed power included.

=============================  ============  ============  ============
Figure                         release 1.3   by enables    by activity
=============================  ============  ============  ============
fec_slice gates, bits          0             269, 4,606    271, 4,641
fec_slice synthesized cells    37,477        31,360        31,557
fec_slice power_mw             18.95         17.63         17.56
fec_slice clock tree buffers   241           525           522
fec_slice tree latency at CTS  303 - 316 ps  350 - 370 ps  359 - 373 ps
fec_stats gates, bits          0             66, 1,009     64, 977
fec_stats synthesized cells    8,586         7,431         7,650
fec_stats power_mw             19.15         18.73         18.75
fec_stats clock tree buffers   85            143           193
=============================  ============  ============  ============

A slice loses 1.40 mW, of which 1.15 mW are its registers' and 0.20 mW its
logic's, since the hold multiplexers go. The slice meets its goal of
18.05 mW. fec_stats loses 0.40 mW and misses its goal of 18.43 mW by
0.32 mW. Of its 1,907 registers, 481 have no enable at all (the counters,
which add in every cycle) and about 300 more have enables that are on for
most of the phase, and these draw 0.54 mW, which gating cannot reach.

The tree builder builds the tree through the gates and puts a buffer behind
most of them, which runs only while its gate is open. Each gate so adds
about one level to its registers, and a slice's inside delay at SS grew
from 245.0 to 295.1 ps. A trial that ended the trees at the gates
(clock_tree_synthesis -clk_nets with the root nets only) left the gated and
ungated branches unbalanced, up to 379 ps apart by the timer, with 108 ps
of slew at the gates' banks, and was dropped. The flat insertion delay
keeps its 595 ps (run spread-01).

The gated netlists pass the equivalence proof with the gating hints, the
scan-shift simulation and sign-off's rtl, equiv and gatesim checks (the
trial sign-off of fec_stats in run power-04). The top takes 12 gates for
143 of its 2,661 registers: its port registers take every edge and the
beat registers sit behind the distributor's own gates.

Not measured: the nominal-rate figure of each variant alone (only the
chosen one, 109.6 mW against 137.9 mW, run spread-01), and gating with
banks under 4 bits.
