grade-06: spare clusters within reach at the grade's top
========================================================

The closing layout of release 1.3 (signoff-07) left 46 of the grade's top
registers more than 25 um from a spare cluster, the farthest 75.0 um away,
against the reach of 25 um that specification section 12 sets. The grade
kept the base's grid of 19 clusters, which is laid over the squares that
held a register in a trial placement by area; the grade's placement by
timing put most of the distributor's and the beat copies' registers a few
um outside those squares, and release_delay[1] and stats_rst_n in the
channels beside fec_stats.

The grade's top now takes the compact derivative's rule (specification,
section 13.6, setting spare_reach_fill in flow/dunite_fec/grade_1200.tcl,
commit 5f5e120): a register of a second trial placement by timing that lies
beyond reach gets a cluster at its place, and a register that the real
placement still leaves beyond reach gets one beside it after legalization.
The slices and fec_stats of the grade had every register within reach and
are not changed.

The layout was built by ``make GRADE=1200 final-dunite_fec eco
views-dunite_fec`` on 5f5e120 (the partitions were current and not
rebuilt), timed by ``signoff run signoff/dunite_fec_1200.toml --only
slack,electrical`` and ``signoff run signoff/dunite_fec_1200_eco.toml
--only slack,frozen,goals,layout``, and checked by ``make GRADE=1200
checks``. The count of registers beyond reach is the final step's (centres
of the cells, the nearest cluster's flip-flop).

==============================  =================  =================
Figure, grade's top             signoff-07 layout  with the fill
==============================  =================  =================
spare clusters                  19                 23 (21 from the
                                                   trial, 2 after
                                                   legalization)
spare cells, share of cells     209, 3.54%         253, 4.29%
registers beyond 25 um          46                 0
farthest register               75.0 um            24.7 um
cells, LVT share                13,505, 15.3%      13,610, 13.2%
flow, final setup / hold        +7.2 / +13.3 ps    -3.4 / +5.3 ps
sign-off setup, SS              +48.6 ps           +66.6 ps
sign-off hold, FF               +12.0 ps           +3.7 ps
mean clk arrival, top regs, SS  493.9 ps           538.0 ps
partition registers, SS         465 to 488 ps      478 to 484 ps
flat setup SS / hold FF         +20.9 / +12.0 ps   +20.9 / +5.3 ps
insertion delay, SS             483.5 ps           516.9 ps
spread SS (bound)               48.2 (85.9) ps     64.4 (122.8) ps
spread FF (bound)               28.4 (49.2) ps     42.2 (47.0) ps
idle over workload              1.8%               1.6%
second stepping, frozen         pass               pass
==============================  =================  =================

The four added clusters moved the placement enough that the tree builder
put the top's registers 44 ps later than before, 54 to 60 ps after the
partitions' registers, which the routed balance cannot close because the
slices' clk pins are within 25 to 31 ps of their 240 ps split and a
buffer there adds 31 to 33 ps (spares-01). That lowers the hold margin of
paths that leave a partition for a top register and widens the spread,
which still meets its bound at both corners, by 4.8 ps at FF.

The flow's own timing reads -3.4 ps on the top's sum_data outputs, where
sign-off reads +66.6 ps: the flow counts the 500 ps output budget from a
register whose clock arrives at 466.8 ps at SS, sign-off from one at
546 ps. The difference was there before (+7.2 against +65.8 ps in
signoff-07) and was not traced further; the flow's figure is the more
pessimistic one. The routed repair tried the 19 endpoints that it found
failing and took its changes back, since timed in full they ended worse
than they began. Hold on sum_data[44] keeps +73.4 ps at FF in the flow, so
most of the three hold buffers on that path are surplus: the hold repairs
before routing put them there, and the routed balance then put three delay
buffers ahead of these registers' subtree.

The worst sign-off hold path, +3.7 ps at FF, is a scan link inside the
top's register block (u_registers.core_rdata[30] to core_rdata[31], SI).

The closing run signoff-08 rebuilt this layout, byte for byte in its DEF,
from a clean checkout, and gives the grade's figures of the release notes,
section 4.3.
