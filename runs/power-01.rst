power-01: where the base's power goes
=====================================

power-01 splits the standard-cell power of the base's three levels by
class and by unit, from the data of signoff-08 (a clean checkout of
5f5e120), before any change is made for power. Two windows are read. The
whole run is the sign-off command's own power check, whose instances.tsv
gives every leaf cell's power at the typical corner over the 33.8 us of the
workload bench with every pin's activity simulated. The nominal-rate window
is the project's power check over workload_start to workload_end (2,300 to
11,335 ns), where the flat session annotates the register outputs, the clock
gates, the SRAM pins and the inputs from the bench and the timer propagates
the rest. That session now writes a per-instance table of the workload run
as well (POWER_TABLE, written by ``make check-power-table``). It was run on
signoff-08's netlists, parasitics and activity files in 9 s and gave the
same 137.921 mW of cells and 67.890 mW of SRAMs as signoff-08's report.

``scripts/power_breakdown.py`` reads one level's table and final netlist
and prints the split. Clock gates (ICG cells, the root gate by its name),
and buffers, inverters and delay cells that drive a net traced from clk or
ring_clk, form the clock network. Their switching power holds the clock
wire's and the clock pins' load, since the timer charges a net's switching
power to its driver. Registers are the Liberty cells with a flip-flop or
latch group, and take their unit from the RTL hierarchy at the front of
their names. The layout's own cells are found by the prefixes that the
netlists hold (hold, rebuffer, load_slew, max_length, input, output,
scan_en_tree; no split cell exists), spare cells by spare\_ and the ECO
hooks and taps of fec_stats by eco\_. Every other cell is combinational
logic and is given the unit of the sinks nearest downstream in its output
cone (register data pins, SRAM inputs, clock-gate enables, partition inputs,
output ports); where the nearest sinks belong to several units, the unit
with most of them is taken, and a tie goes to the first in name order. The
remap cells that the layout put in for timing are logic and go by their
cone. The units' names below are the script's own table of RTL prefixes.

1. Breakdown per level
----------------------

The classes per level are given below in mW, whole run / nominal-rate
window. fec_slice's window figures are the mean of its four copies, and
dunite_fec's are its own cells without the partitions. The shares are of
the level's standard cells.

===============================  ================  ================  ================
Class, whole run / window (mW)   fec_slice         fec_stats         dunite_fec
===============================  ================  ================  ================
clock network                    0.856 / 2.963     0.520 / 1.036     0.906 / 1.319
of which wire and pin switching  0.595 / 2.155     0.349 / 0.733     0.521 / 0.806
registers                        2.229 / 8.489     1.057 / 2.227     1.455 / 3.347
combinational logic              1.227 / 18.597    0.086 / 0.315     0.115 / 0.439
repair cells                     0.294 / 1.299     0.106 / 0.257     0.919 / 3.583
spare and ECO cells              0.000 / 0.000     0.001 / 0.008     0.000 / 0.000
standard cells                   4.607 / 31.347    1.771 / 3.843     3.395 / 8.688
clock, registers, logic, run     19, 48, 27%       29, 60, 5%        27, 43, 3%
clock, registers, logic, window  9, 27, 59%        27, 58, 8%        15, 39, 5%
SRAM models' Liberty power       4.344 / 14.213    5.383 / 11.038    none
===============================  ================  ================  ================

In every level the root or top clock gates draw under 0.01 mW, and the
tree's buffers carry the clock network's power. The units that draw most
are listed below, whole run / window.

=================================  ===================  ===================
Unit, fec_slice (mW)               registers            combinational
=================================  ===================  ===================
syndrome                           0.181 / 1.112        0.585 / 10.789
Chien and Forney, root queue       0.595 / 2.268        0.319 / 3.847
solver                             0.318 / 1.219        0.216 / 3.311
ring reader and prefetch           0.322 / 1.182        0.072 / 0.519
result queue                       0.252 / 0.898        0.005 / 0.021
order queue                        0.192 / 0.698        0.001 / 0.002
ring writer and beat input         0.190 / 0.534        0.025 / 0.087
=================================  ===================  ===================

In fec_stats the histogram update and sweep leads with 0.263 / 0.576 mW of
registers and 0.056 / 0.201 mW of logic, and at the top the distributor and
the beat copies hold 1.261 / 3.154 mW of the 1.455 / 3.347 mW of registers.
The top's repair cells (2,995 hold buffers, 2,397 rebuffers, 1,756 slew and
load buffers) draw 27% of its own cells' power in the whole run and 41% in
the window, more than its registers.

2. The two figures
------------------

Sign-off's figures split into standard cells, the SRAM models' own Liberty
power and the power that the configuration's macro_mw adds for each SRAM,
as below. The tables' standard cells equal the report's clock, sequential
and combinational figures to 0.1% at each level.

============================  ==========  ==========  ==========
Part of sign-off (mW)         fec_slice   fec_stats   dunite_fec
============================  ==========  ==========  ==========
standard cells                4.607       1.771       3.395 own
SRAMs, Liberty internal       3.664       4.866       -
SRAMs, Liberty leakage        0.644       0.516       -
SRAMs, Liberty switching      0.035       0.002       -
SRAMs, macro_mw added         10.000      12.000      -
partitions at their figures   -           -           94.957
power_mw                      18.95       19.15       98.35
============================  ==========  ==========  ==========

The SRAMs' Liberty internal power is the clock pin's 1.345 pJ on each
edge, rise and fall alike, charged on every edge whatever ce_in holds. The
slices' root gates are open 27.2% of the run's clock edges (GCLK against
CLK; ENA high 27.2% of the time) and fec_stats' 45.0%, so a ring SRAM draws
0.733 mW and a histogram SRAM 1.216 mW of it, each with 0.129 mW of
leakage. In the window the gates are open 99.4 to 100% (slices) and 97.2%
(fec_stats), and the SRAMs draw 67.890 mW in all.

The whole block at sign-off is 23.59 mW of standard cells, 22.76 mW of the
SRAMs' Liberty power and 52.0 mW added for the SRAMs, against 137.92 mW of
standard cells in the window (4 x 31.35 + 3.84 + 8.69), a ratio of 5.85.
Sign-off averages over a run in which the slices are clocked 27.2% of the
time, while the window has them clocked throughout, so every clocked part
rises by about the inverse of that share: a slice's registers by 3.81 times,
its clock network by 3.46, fec_stats by 2.17 in all. The rest comes from the
slices' combinational logic, 15.2 times (1.227 to 18.597 mW), since the
window's activity of the logic is propagated by the timer from the register
outputs, and through the XOR trees of the syndrome, solver and Chien units
that sums the inputs' toggle rates where a simulation sees simultaneous
toggles cancel. Had the logic risen as the registers did, a slice would
draw 4.67 mW of logic in the window, so 55.7 mW of the 137.9 mW stem from
the propagation. That share is inferred from the classes and was not
measured by running both methods on one window.

The ring SRAMs' ce_in is high 11.0% of the run against a clock that runs
27.2% of it, that is on 40% of the clocked cycles, and 41% in the window.
Since Liberty charges the clock pin on every edge, the ring SRAMs' model
power is charged for about 2.5 times the cycles that access. The histogram
SRAMs' ce_in is high 97.3% of the run against a clock open 45.0% of it (94.3
and 97.2% in the window), so the root gate and not ce_in bounds their
accesses.

3. Register clock gating
------------------------

All flip-flops are scan flops (SDFH) whose names keep synthesis's cell
type, and those with an enable ($_DFFE_PP_ and $_SDFFE_) hold their value
through a hold multiplexer merged into the AO and OA cells ahead of D. The
enable nets are merged into these cells with the feedback and were not
picked out, so the enable's share is bounded from below by the share of
clocked cycles in which the word's busiest bit changed (twice QN's toggle
rate over CLK's). A flip-flop's clock pin draws 0.60 fJ of internal energy
a toggle (SDFHx1 to SDFHx3; 0.86 fJ for SDFHx4), taken from flip-flops whose
data and output did not toggle, plus 0.5 C V^2 for its 0.48 fF pin at 0.7 V.
Gating a word of 4 or more bits whose share is under 50% would save at most
(1 - share) of its clock-pin power, and one clock gate's clock-pin energy
(0.32 to 0.42 fJ a toggle) is taken off again. The whole run's figures per
unit are below.

=================================  ======  =======  ==========  =====  ============  ===========
Unit, whole run                    Flops   Enable   Clock pins  Words  Median share  Saving, at
                                           style    (mW)        < 50%  of changes    most (mW)
=================================  ======  =======  ==========  =====  ============  ===========
slice, Chien and Forney            1,485   945      0.583       60     5.7%          0.329
slice, solver                      837     837      0.328       84     7.2%          0.282
slice, result queue                793     783      0.311       8      2.3%          0.299
slice, ring reader and prefetch    814     802      0.319       7      10.7%         0.263
slice, order queue                 592     548      0.232       7      0.1%          0.214
slice, slots                       284     236      0.111       13     31.3%         0.083
slice, syndrome                    321     321      0.126       31     40.9%         0.071
slice, ring writer and beat input  438     80       0.201       4      22.3%         0.051
slice, register ring and wake      198     92       0.099       4      0.0%          0.049
fec_slice                          5,762   4,644    2.312       218                  1.640
fec_stats, register ring           420     398      0.264       15     0.1%          0.242
fec_stats, histogram and sweep     441     388      0.286       8      12.9%         0.217
fec_stats, merge and intake        290     267      0.188       7      1.5%          0.156
fec_stats, lanes, bits, bursts     223     217      0.145       24     8.3%          0.115
fec_stats, others                  533     106      0.347       7                    0.063
fec_stats                          1,907   1,376    1.230       61                   0.794
dunite_fec, distributor            2,460   86       1.038       6      0.0%          0.117
dunite_fec, register ring          117     97       0.119       3      0.1%          0.100
dunite_fec                         2,661   183      1.270       9                    0.218
=================================  ======  =======  ==========  =====  ============  ===========

The clock pins' internal power is about 87% of a slice's register power,
and the bound comes to 36% of a slice's standard cells in the whole run. Scaled to the window
by each level's rise in register power, it is about 6.4 mW a slice, 1.7 mW
in fec_stats and 0.5 mW at the top, some 27.8 mW of the 137.9 mW. The
distributor's beat registers already sit behind their six gates.

4. Levers
---------

Ranked by the window's breakdown of the whole block, the levers are these:

1. The slices' combinational logic, 74.4 mW (54%), 43.2 mW of it in the
   syndrome unit. Most of it rests on the propagated activity, so the
   logic's own activity should be dumped in the window before any change is
   aimed at it.
2. Register clock gating, at most about 27.8 mW against 39.5 mW of
   registers and 14.2 mW of clock network, most of it in the slices' Chien, solver, result and order queue and
   reader words, which change in a few percent of the cycles.
3. The clock trees, 14.2 mW, which fall with the gating of item 2 where
   leaf buffers serve only gated words.
4. The repair cells, 9.0 mW, 3.6 mW of it at the top, where hold, slew and
   rebuffer cells draw more than its registers.
5. The ring SRAMs' clock: a gate on ce_in would cut their modelled energy
   by about 59%, which counts only as far as the real macro's energy
   follows its clock and not its accesses.

5. Self-test
------------

The script refuses a table that is not whole. With ``--self-test`` it
runs itself again on five damaged copies of its table: cut in the middle
of a row, every power set to zero, one value made -nan, one total made
unequal to its parts, and the first row that draws power removed. Each
must end with a FAIL line and a non-zero exit. On fec_slice's and
fec_stats' sign-off tables all five were refused. On the window's table
the removed row first went through, because it lies at the top, outside
fec_slice's rows, and its 0.015 uW was below the 1 uW to which the total
can be compared with the report. The session's log now gives the rows that
it wrote and the script compares them, and all five were refused.

6. Commands
-----------

The window's table came from ``make check-power-table
CHECK_BUILD=/var/cache/dunite-fec/sorun14-build
POWER_ACTIVITY_DIR=/var/cache/dunite-fec/sorun14-build/checks/power
CHECK_DIR=build/power-01``. The script was run for each level with
``--instances``, ``--netlist`` (the build's LEVEL/final.v, whose instance
names equal the tables' one for one), ``--report`` and ``--activity`` from
signoff/LEVEL, the partitions' Liberty from signoff/dunite_fec/power at the
top, and for the window with ``--prefix u_slice0`` to ``u_slice3``,
``--prefix u_stats`` or ``--top-only`` and ``--power-report``.

Not measured: the window's register gating, since the window's activity
holds no data or clock pins of idle flip-flops, so its figure is scaled
from the whole run's; the enable nets themselves; the logic's own activity
in the window; the saving of the hold multiplexers that gating would
remove; glitch power, which neither window holds; and the real SRAMs'
power, of which both figures hold only the models' and the assumed.
