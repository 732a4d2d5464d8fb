..
   ===========================================================================
   integration.rst
   Notes for placing dunite-fec in the chip
   ===========================================================================

=============================
dunite-fec integration notes
=============================

1 Block
=======

dunite-fec is a hard block for one 212.5 Gb/s RS(544,514) codeword stream,
and the tester's chip carries eight of them. The block is a rectangle of
341.44 by 284.52 um in ASAP7, routed up to M7, or 309.132 by 257.61 um in
the compact derivative of section 8. The 1.2 GHz speed grade of section 9
keeps the base's rectangle. The block takes codewords from an abutting PCS
on its west edge, sends summaries and triggers to the trace logic from its
east edge, joins the register ring on its north edge and has its scan ports
on the south edge.

Every level is routed, and the views of section 6 come from the layouts of
the closing sign-off run that the README names. Figures in these notes name
the run that gave them.


2 Pins
======

The pins are grouped by edge as below. The interface specification, section 2,
describes each port.

======  ===========================================================  =====  ===================
Edge    Pins                                                         Layer  Connects to
======  ===========================================================  =====  ===================
west    clk, rst_n, cw_data[319:0], cw_valid, cw_start               M6     PCS, chip clock
                                                                            and reset
east    sum_data[63:0], sum_valid, trig_fire, trig_cause[3:0]        M6     trace logic
north   ring_clk, ring_rst_n, ring_in_data[7:0], ring_in_frame,      M7     register ring of the
        ring_out_data[7:0], ring_out_frame                                  chip
south   scan_en, scan_in[83:0], scan_out[83:0]                       M7     scan controller
======  ===========================================================  =====  ===================

The cw_* inputs and the sum_* and trig_* outputs have port registers beside
their pins. The ring ports connect to the first and last ring stops, and the
scan ports to the ends of the chains. Port budgets count from the mean clock
arrival at these registers, and the chip's paths must fit the budgets below.

===================  =====  ==================================  ==================================
Ports                Mode   Chip side before the pin            Chip side after the pin
===================  =====  ==================================  ==================================
cw_*                 func   at most 400 ps
sum_*, trig_*        func                                       at most 500 ps
ring_*               func   at most 4 ns                        at most 4 ns
scan_*, ring chains  func   at most 4 ns                        at most 4 ns
scan_*, clk chains   func   at most 200 ps                      at most 200 ps
all ports            shift  at most 4 ns                        at most 4 ns
===================  =====  ==================================  ==================================

The block's timing assumes a BUFx2_ASAP7_75t_R driving each input and 10 fF on
each output. With a minimum delay of 0 on the ports, the block meets hold on
its side of each pin.


3 Clocks and resets
===================

The clocks and resets are listed below.

==========  ===================================  ====================================================
Pin         Frequency or type                    Requirement
==========  ===================================  ====================================================
clk         1.0 GHz in func, 100 MHz in shift    insertion delay from the pin to any register at most
                                                 595 ps at SS, to be balanced with the PCS
ring_clk    100 MHz in both modes                asynchronous to clk, no phase relation needed
rst_n       asynchronous, active low             low for at least 40 ns, with both clocks running
ring_rst_n  asynchronous, active low             low for at least 60 ns, with both clocks running
==========  ===================================  ====================================================

The routed block's insertion delay from the clk pin at SS is 516 to 551 ps,
531 ps on average over its 27,311 registers, and 298 to 330 ps at FF (run
signoff-09, release 1.4), which the chip's clock tree balances against the
PCS. Release 1.4 gates register banks inside the partitions, which made the
trees about 50 ps deeper than release 1.3's (420 to 493 ps at SS, run
checks-04). Both revisions have the same clock tree.

Both clocks must run while either reset is low, because the resets are
synchronous inside the block and each ring stop samples the other domain's
reset. The resets may be released in either order. After the release, the
chip sends the first ring frame at least 8 ring_clk cycles after ring_rst_n
rises. A frame that reaches a stop up to 4 ring_clk cycles after rst_n rises
can still return the status IN_RESET, and software repeats it. The block comes
out of reset disarmed and discards beats until software sets CONTROL.ARMED,
so the PCS may stream during and after reset.

A reset of one domain alone is allowed at any time. A core reset clears the
registers and the decoding state, and the ring keeps working. A ring reset
clears the ring and leaves decoding and the registers running. The
specification, section 3, gives the details.


4 Scan
======

The block has 84 scan chains. scan_in and scan_out are split among the levels
as the interface specification, section 2.4, gives. The lowest bit of each
group (scan_in[0], [16], [32], [48], [64] and [76]) is a chain of ring_clk
flip-flops, and the other chains hold clk flip-flops. A chain holds at most
400 flip-flops. The chain lengths are recorded with each level's layout after
stitching.

Shift mode holds scan_en at 1 and runs both clocks at 100 MHz. scan_en also
opens all clock gates through their test enables. Only the func and shift modes
are timed, and capture cycles are taken at shift speed. Until the chains are
stitched, scan_out is tied to 0.


5 Supplies and power grid
=========================

The block has one supply net pair, VDD and VSS, at 0.7 V nominal (0.63 V at
SS and 0.77 V at FF). It has no power domains and no power switches. The top
level of the block carries its supply on M7 straps across the whole block, and
the chip grid connects to them from M8.

The block's static IR-drop limit is 3% per rail, shared as 1% inside a
partition and 2% at the block's top level. Both are counted from feed points
about 50 um apart on the M7 straps, which stand for the chip grid. The chip
must connect its grid at these points or more densely, and its own drop down
to M8 comes on top of the block's 3%. The analysis assumes 2 mW for each
active 128x64 SRAM and 3 mW for each active 256x64, 52 mW for the block's 24
SRAMs at full load.

In idle (disarmed, no valid input) the block's standard-cell power is at most
15% of that at full load, which lets the tester idle unused ports. In
release 1.4 the block's standard cells draw 109.7 mW in the nominal-rate
phase (137.9 mW in release 1.3) and 2.3 mW in idle, and sign-off's figure
for the whole workload run, with the SRAMs' assumed power, is 92.1 mW
(run signoff-09).


6 Views
=======

6.1 Views delivered
-------------------

The views below are delivered for dunite_fec, once for each revision.

=======  =============================================================  ===================
View     Content                                                        Corners
=======  =============================================================  ===================
GDS      the full layout with cells, macros and both partitions
LEF      outline, pins, obstructions on M1 to M7, supply straps on M7
Liberty  timing and power model of the block at its pins                SS 0.63 V 100 C,
                                                                        FF 0.77 V 0 C,
                                                                        TT 0.7 V 25 C
netlist  Verilog of the top and of both partitions
SPEF     parasitics of the routed block                                 one extraction, the
                                                                        kit has one rule set
SDC      the block's constraints in the func and shift modes, in        SS, FF, TT
         standard SDC (section 6.3)
=======  =============================================================  ===================

Each Liberty view is written in a session with its corner alone. Its timing
rests in part on SRAM views that are typical only, so the figures through the
SRAMs are estimates (specification, section 9).

6.2 What the partition views assume
-----------------------------------

The top level of the block uses abstract views of fec_slice and fec_stats,
which assume the following:

* The clock reaches a partition's clk pin at most 240 ps after the block's
  clk pin, and the partition's own tree adds at most 320 ps.
* Each partition port other than the resets leaves 0.6 of its clock period
  to the other side, with a minimum delay of 0 (specification, section 6.4).
  Inputs are driven by a BUFx2_ASAP7_75t_R and outputs carry 10 fF.
* rst_n and ring_rst_n at a partition are synchronous inputs, timed as data.
* scan_en is 0 in func mode and 1 in shift mode.
* A partition routes on M1 to M6, with its pins on M6 on the west and east
  edges and on M5 on the north and south edges. The top crosses it only on
  M7.
* A partition's supply pins are its M6 straps, which the top's M7 straps feed
  within the top's 2% of drop. The partition keeps its drop within 1%.

6.3 Constraints
---------------

The constraints of each level are delivered as standard SDC, one file for
each mode and corner (LEVEL_MODE_CORNER.sdc, with func or shift and slow,
typical or fast), beside the Liberty view of the same corner. They source
no file, call no procedure and name no path. ``make handoff`` writes them
from the level's own constraints and its final layout.

Every port budget counts from the mean clock arrival at the level's own
registers (section 2). Each file names that arrival by ``-reference_pin``
on the clock pin of one register of the level's final netlist, the one
whose clock arrives nearest the mean at that corner. It is resolved as
sign-off resolves it: one corner at a time, on the level's layout with the
partitions and SRAMs as their views, on the parasitics that the level's
sign-off run extracted from that layout, and with the registers behind the
clock gates counted in shift mode as well. The register changes with every
layout, so the files are written again for each final layout, and
``make handoff`` refuses a sign-off run that read another layout than the
one handed off. For the base top of the closing run the registers are the
following (run handoff-01).

=======  ======================================  ======================================
Corner   clk                                     ring_clk
=======  ======================================  ======================================
SS       sum_data_q[52]                          u_ring_stop.core_address[9]
TT       u_ring_stop.read_data_hold[26]          u_ring_stop.read_state[0]
FF       u_distributor.stage2_data[27]           u_ring_stop.read_state[1]
=======  ======================================  ======================================

A register pin is written rather than a clock latency, because the
integrator's timer then takes the arrival from the delivered netlist and
parasitics, at its own corner and with its early and late values, as
sign-off does. A latency would be one number per corner from this
project's extraction. The register is a leaf instance of the level's own
netlist, since sign-off counts no register inside a partition at the top,
so the name resolves whether the partitions enter as views or as netlists.
At a partition's pin inside the block the budgets of section 6.2 apply.

Sign-off counts an output budget from the register's arrival on the data's
own side, late for setup and early for hold, as OpenSTA does. A timer that
counts it from the capture side, early for setup and late for hold, reads
the outputs tighter, by 62 ps of setup on the base top's sum_data (run
budget-01).

Each file is read by ``make handoff`` in a plain OpenSTA session that
loads the kit's Liberty files, the partitions' views, the final netlist
and the file alone. Every command must be one of SDC's own, read_sdc must
report no warning or error, every reference register must be clocked in
the session, and input and output port paths must be timed, the output
budgets counted from their reference register. The check was seen to fail
on the top's committed constraints, which source the sign-off command's
helper, on a file whose reference register the top lacks, and on a
shift-mode file whose budget on scan_in[0] counts from a register behind a
clock gate held open (tests/cases/handoff_gated_reference.sdc), and does so
again before each hand-off. ``make check-handoff-sdc`` reads
the written files again.

Note that OpenSTA with the kit's Liberty passes no clock through a clock
gate whose test enable is held at 1, since the gate's arc from CLK to GCLK
carries a condition on ENA and SE, so in such a session the registers
behind the gates are untimed in shift mode. Sign-off reads copies of the
libraries without the condition and times them. In every product the
register that sign-off takes for a shift-mode budget can sit behind such a
gate (in 39 of the 45 shift-mode files; in the recovered base's
second-stepping fec_stats at SS, u_trigger.sum_data[45] behind
clockgate$_34). The shift-mode file then names the ungated register of the
same clock with the nearest arrival, and moves each delay by the two
registers' difference in arrival, late for setup and early for hold, so
that every port keeps sign-off's budget at that corner. The file's header
names both registers and the differences (run handoff-02). In the plain
session the port paths to and from gated registers stay untimed in shift
mode: at SS, the recovered base's fec_stats file times 60 input and 9
output paths of the setup check there, against 351 and 108 in func mode
(handoff-02). A timer that passes the clock through a gate held open times
them all.


7 Revisions
===========

Two revisions are delivered, the base revision and its functional ECO. They
share the outline, the pins, the clock tree, the macros and the partition
outlines, and the ECO changes at most 300 cells of fec_stats. The register
change is given below.

===============================  ==============================  ==============================
Item                             Base revision                   ECO revision
===============================  ==============================  ==============================
hist2 counts, bit errors a lane  wrap at 2^48                    saturate at 2^48 - 1
ECO_OVERFLOW, fec_stats 0x000F   reads 0                         bits 15:0 sticky overflow of
                                                                 hist2, one bit a lane, cleared
                                                                 by a core reset
ID, top 0x0000                   0xDF0C0001                      0xDF0C0002
===============================  ==============================  ==============================

Software tells the revisions apart by ID bits 7:0, the stepping.

For integration the revisions differ inside fec_stats and, at the top, in the
metal that connects two revision cells. The top's cells, placement, clock
tree, pins and base layers are the base's (the second stepping's sign-off
holds them frozen), and so are the four slices. The items below were
compared between the revisions in run eco-01, and those of fec_stats in run
eco-02.

===============================  ==============================  ==============================
Item                             Base revision                   ECO revision
===============================  ==============================  ==============================
pins, LEF outline and layers     as section 2                    the same
port timing of the block         top setup +100.3 ps, hold       the same, the worst paths are
                                 +13.5 ps at its pins            the top's own
clk insertion delay              420 to 493 ps at SS             the same
fec_stats cells                  base, with spares for the       none added or moved, 146
                                 change                          spares wired in metal
hist2 increment path, SS         +129.4 ps setup slack           +109.2 ps
idle power share                 1.7%                            1.7%
SRAM timing views                typical only, estimates         the same
===============================  ==============================  ==============================

The table gives release 1.1's figures. On release 1.4's recovered base the
second stepping again adds, moves and resizes no cell, the hist2 increment
path goes from +129.6 to +84.4 ps against its bound of 830 ps, the clk
insertion delay is 516 to 551 ps at SS in both revisions, and idle power is
2.1% of full load (runs eco-03 and signoff-09).

``make handoff`` writes the views of each level of the base revision under
build/handoff/LEVEL, and those of the second stepping's fec_stats and top
under build/handoff/eco, with the ECO script and its patch logic, its record
of chain and clock leaf, and both patches in build/handoff/eco/scripts. The
second stepping's slices are the base's. It writes the compact derivative's
views in the same arrangement under build/compact/handoff (section 8), and
the 1.2 GHz grade's under build/1200/handoff (section 9).


8 Compact derivative
====================

Release 1.2 adds a compact derivative, a separate part with the same RTL,
netlists, pins by edge, register map and ID as the base, in a die of
309.132 by 257.61 um (79,635.5 um2 against 97,146 um2, 1.2:1). Its slices
are 249.408 by 54.81 um and its fec_stats 31.158 by 247.05 um, and the top
keeps the base's west strip, bands and channel widths (specification,
section 13). Both steppings exist for it, and its ID reads as the base's.

For integration the derivative differs from the base as below.

===============================  ==============================  ==============================
Item                             Base                            Compact derivative
===============================  ==============================  ==============================
die                              341.44 x 284.52 um              309.132 x 257.61 um
clk pin, west edge               y = 141 to 143 um               y = 127.6 to 129.6 um
pins by edge, layers             section 2                       the same edges and layers, at
                                                                 positions of the smaller die
port budgets at the top          section 2                       the same
fec_stats summary and trigger    minimum delay 0                 minimum delay -55 ps inside the
outputs                                                          block, a hold allowance for the
                                                                 spread between the trees
views                            build/handoff                   build/compact/handoff
===============================  ==============================  ==============================

A chip may carry either part. The derivative's sign-off configurations are
signoff/LEVEL_compact.toml and signoff/LEVEL_compact_eco.toml, and its
layouts are built with ``make OUTLINE=compact``. Its hand-off constraints
are written as in section 6.3 from the derivative's own, which take the
base's and change the port budgets, and name the derivative's registers.
The figures of the derivative's closing run are given in the release notes,
section 4.2.


9 1.2 GHz speed grade
=====================

Release 1.3 adds a speed grade of the base that runs its core clock at
1.2 GHz (833 ps). It has the base's RTL, register map, ID, die, pins, macro
places and power grid, and differs in its netlists and layouts alone
(specification, section 14). Its ID reads as the base's, 0xDF0C0001 and
0xDF0C0002 in the second stepping, so software cannot tell the grade from
the base by ID.

For integration the grade differs from the base as below.

==================================  ==============================  ==============================
Item                                Base                            1.2 GHz speed grade
==================================  ==============================  ==============================
clk in func mode                    1.0 GHz                         1.2 GHz, 833 ps
reset pins inside the block         maximum delay 1 ns              maximum delay 833 ps
SRAM power in the IR-drop analysis  2 and 3 mW, 52 mW at full load  2.4 and 3.6 mW, 62.4 mW at
                                                                    full load
spare clusters at the top           18; 21 registers beyond 25 um   23; every register within
                                                                    25 um
views                               build/handoff                   build/1200/handoff
==================================  ==============================  ==============================

The views of each level are written by ``make handoff``, or by
``make GRADE=1200 handoff-outline`` for the grade alone, under
build/1200/handoff/LEVEL. Those of the second stepping's fec_stats and
top are under build/1200/handoff/eco, with the ECO's scripts and patches in
build/1200/handoff/eco/scripts, among them the grade's settings of
fec_stats (grade_1200.tcl), whose eco_vt gives the LVT flavour of the
hooks, taps and spare gates. Its slices are the grade's. Its hand-off
constraints are written as in section 6.3 from the grade's own.

Shift mode, ring_clk, the port budgets at the pins, the insertion delay
limit of 595 ps at SS, the reset lengths and every other requirement of
sections 1 to 7 hold for the grade unchanged. The measured figures in those
sections are the base's, and those of the grade's closing run are given in
the release notes, section 4.3.
