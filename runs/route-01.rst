route-01: first clock trees and routes of every level
=====================================================

route-01 took all three levels from placement through the clock tree,
global and detailed routing, fill and extraction, the partitions first and
the top against their final views. It ran on the flow of commit 4880ad3 and
its first attempts decided four changes, all in that commit or the next.

The top's first global route failed at the west strip::

    [WARNING GRT-1285] 1004 nets must cross the edge of the area from
    (0.0, 76.4) to (9.1, 136.8) um, but at these settings the router counts
    738 tracks across it, so the route can't finish. Macros there: u_slice2.

Each of the four beat copies takes the whole 320-bit beat, and the strip
beside a slice is open only to the north and south, because the slices close
M1 to M6 and M7 is vertical. The strip was widened from 8.64 um to 13.824 um
and each slice narrowed by the same 5.184 um, so the die kept its outline.
Routability-driven placement and a layer adjustment of 0.15 at the top then
brought the overflow to one track.

The first detailed route of the top then ended with 267 violations, 166 of
them shorts and spacing faults between the top's VSS straps on M6 and the
wires into the slices' M6 pins at x = 13.7 um. The partition grid now keeps
1.5 um clear on the pin edges, where rows stop 1.62 um from each partition,
and the next route had none.

fec_stats missed setup on one endpoint after routing::

    rst_n (in) ... u_root_gate.u_cell/ENA   -84.2 ps (VIOLATED)

The root gate's clock arrives 63 ps into the tree, 253 ps ahead of the mean
arrival from which port budgets count, so its enable logic had 49 ps. The
gate's inputs (res_valid, ctl_release, rst_n) come from flip-flops across the
channel or beside the partition and now take 300 ps outside, with the
slice's res_valid leaving within 300 ps (specification, section 6.4).

Scan pins that the stitch step moves to their chain ends could land on a pin
already placed (scan_out[5] and ring_in_data[7] of fec_stats), which global
routing refused with GRT-0080. They now step to a free track.

The figures below are those of the final stage at commit 20b2501, timed by
the flow at SS for setup and at SS and FF for hold.

==========  ========  ========  =========  ========  ===  =========  ======
Level       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area um2   cells
==========  ========  ========  =========  ========  ===  =========  ======
fec_slice   +21.3     0.0       +11.5      0         0    8,000      40,380
fec_stats   +55.7     0.0       +13.5      0         0    4,335      9,901
dunite_fec  +126.0    0.0       +11.3      0         0    80,060     13,308
==========  ========  ========  =========  ========  ===  =========  ======

Each stage of a level takes seconds to a minute on four or eight threads, so
the whole block goes from netlists to GDS in about three minutes. The clock
trees came out deeper than planned (section 6 of the verification plan has
the insertion delay), and nothing was checked here beyond the flow's own
reports; the sign-off runs are recorded in signoff-01.
