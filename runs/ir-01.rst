ir-01: the top's static drop at the row ends beside the partitions
===================================================================

In signoff-04 the top's static drop rose to 0.75%, against 0.37% in
signoff-03. ir-01 traced it in signoff-04's drop map, rebuilt the top with
and without the partition balance of 77a008e, rebuilt the layouts of
signoff-03 from 06b7e50, and ran the top again with the grid change of
200fbb1. Each run is ``signoff run signoff/dunite_fec.toml --only ir`` on the
top's final layout, on three cores. At three cores the unchanged flow gave
place.def, cts.odb and final.def byte for byte equal to signoff-04's, so
signoff-04 stands as the layout before the change.

Cause
-----

The worst node of signoff-04 sat on a VDD rail at the east end of the west
strip, beside slice 2::

    drop/VDD  0.74871 % (at most 2), 5.24 mV at clkbuf_2_0__f_clk (11.556, 98.55)
    drop/VSS  0.37071 % (at most 2), 2.6 mV at u_slice0 (154.926, 246.129)

Every node above 3.3 mV lay on two rails (y = 98.55 and 155.25 um) between
x = 9.5 um and the row end at 12.204 um. clkbuf_2_0__f_clk, a BUFx8 of the
clock trunk, draws 21.9 uW there, and its neighbours little. The rows of
the west strip end 1.62 um short of the slices (the placement halo), but
the partitions' grid halo of 1.5 um cuts away the regular VDD M5 strap at
x = 12.312 um, while the VSS strap at 12.120 um stays. Between the VDD
strap at x = 6.912 um and the row end, 5.2 um of each rail therefore reach
VDD only over the 18 nm M1 and M2 followpins. Beside fec_stats' west edge
the halo cuts both straps of the pair at 303.720 and 303.912 um, which left
the channel rows 5.1 um (VDD) and 5.3 um (VSS) of rail from the pair at
298.3 um. The second VSS hot spot of signoff-04, 2.3 mV at
clkbuf_5_2_0_clk (302.6, 215.5), sits there with four delay buffers of the
balance.

The balance of 77a008e is not the cause. clkbuf_2_0__f_clk has the same
cell, place and fanout in the clock-tree, routed and final databases, and
the top rebuilt with the routed repair of the commit before 77a008e (port
registers only) gave the same 0.749% at the same node. The layouts of
06b7e50, rebuilt from source, repeated route-02's balance log line for line
and put the worst node at clkbuf_leaf_1_clk (BUFx12f, 18.6 uW), 2.4 um
down the same kind of rail, at 2.44 mV (0.35%). The rise came with the
top's tree after the slices were rebuilt (rate-01), which placed a trunk
buffer 4.6 um down a bare rail. The gap was in the grid from the first
floorplan.

Fix
---

The top now adds three M5 straps, 0.12 um wide, just inside those row ends:
VDD at x = 11.850 um beside the slices, and VSS at 303.220 and VDD at
303.532 um beside fec_stats (flow/dunite_fec/settings.tcl). pdngen joined
each to the rails at every row and to the M6 straps, which now run on to
them. It left out, without a message, a VDD strap at 11.940 um, 0.12 um
from the regular VSS strap, so flow/pdn.tcl now stops when a listed strap
is missing. With 11.940 the pdn step failed as intended::

    Error: pdn.tcl, 89 the VDD strap on M5 at x = 11.940 um was not built

The pdn step of fec_slice and fec_stats, which list no such straps, wrote
2_pdn.odb files byte for byte equal to signoff-04's.

Figures
-------

The drops of each run are given below.

==========================================  ======  ======  ============================
Layout                                      VDD     VSS     Worst node of the top's cells
==========================================  ======  ======  ============================
06b7e50 rebuilt (signoff-03's)              0.35%   0.28%   clkbuf_leaf_1_clk, 2.44 mV
signoff-04                                  0.75%   0.37%   clkbuf_2_0__f_clk, 5.24 mV
signoff-04, port-register balance only      0.75%   0.37%   clkbuf_2_0__f_clk, 5.24 mV
200fbb1, straps at the row ends             0.26%   0.37%   clkbuf_leaf_5_clk, 1.52 mV
==========================================  ======  ======  ============================

With the straps the top's worst drop is 0.37%, 2.60 mV on VSS at the
slices' supply nodes, where each slice's current enters its M6 pins from
the M7 straps. The VDD figure, 1.82 mV, is at fec_stats' supply node. The
top's own cells reach 1.52 mV on VDD and 1.82 mV on VSS, both in the west
strip. Power was 98.4 mW, against 98.3 mW in signoff-04.

The longest run of rail from a point of a row to a via stack of its net,
read from the layouts' supply wires, is given below.

==============================================  ================  ================
Rows (x in um)                                  signoff-04        200fbb1
                                                VDD, VSS (um)     VDD, VSS (um)
==============================================  ================  ================
West strip (1.080 to 12.204)                    5.23, 2.70        2.70, 2.70
Channel at fec_stats (297.702 to 303.642)       5.07, 5.26        2.48, 2.42
Channels between slices (1.080 to 303.642)      5.07, 5.26        2.70, 2.70
North and south bands (1.080 to 340.308)        3.94, 4.13        3.94, 4.13
East strip (338.094 to 340.308)                 1.22, 1.55        1.22, 1.55
==============================================  ================  ================

The straps changed the placement, so the top was laid out again. The
sign-off checks placement, grid, routing, electrical, slack and clocks
passed on it. The figures against signoff-04's are listed below.

=============================  ===========  ===========
Figure                         signoff-04   200fbb1
=============================  ===========  ===========
setup slack, SS                +100.3 ps    +94.9 ps
hold slack                     +13.5 ps     +4.6 ps
port register skew, SS         19.4 ps      14.6 ps
cell area                      1927.0 um2   1859.7 um2
=============================  ===========  ===========

Failed and not checked
----------------------

The project's insertion-delay check fails at FF on this layout. The spread
of 46.6 ps is over its derived limit of 35.2 ps, since the least slack
through fec_stats' ports with ideal clocks fell from 94.4 to 64.5 ps. The
check passes at SS (72.7 ps against 101.8), and flat timing in both modes
at both corners and the floorplan check pass. The routed repair added 22
delay buffers against signoff-04's 10, and the top holds 2,858 hold
buffers against 3,662. The failure comes from the new placement and tree,
and no change to the timing or the tree was tried here.

In the rebuild of 06b7e50 the slices counted with no power, since sign-off
took none from the copied partition runs, so its figures cover the top's
cells and fec_stats. The slices' current reaches the top's grid only
through the M7 straps, which the analysis holds at the supply, so the west
strip's figure does not depend on it. That rebuild does not repeat
signoff-03's 0.37%, which was set with its own workload and partition
power.

The analysis feeds each M7 strap over its whole length, because the
configuration sets no power sources. The specification's feed points about
50 um apart were not applied here. The rows of the bands still end about
4 um from the last straps at the core's east edge, where no clock buffer
stands. DRC, LVS, antenna, the bench and the second stepping's top were not
run on the new layout.
