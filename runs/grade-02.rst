grade-02: closure of the grade's three levels
==============================================

Every level of the grade closed at 833 ps in its first routed layout
(grade-01). The changes below came from what the later runs found, each
built with ``make GRADE=1200 views`` and judged by the flow's stage reports,
``make GRADE=1200 checks`` and ``signoff run --only`` on the level. The
closing layout was built on commit 450f2aa.

1. The flow's repair and reports covered func mode only. The grade's
   settings now list ``repair_modes {func shift}``, so that from the clock
   tree on shift mode is timed beside func mode at both corners, repaired
   with it and reported in its own files (``final_setup_shift.rpt``,
   ``final_hold_shift_*.rpt``). The first layout timed so showed fec_stats'
   rst_n path into the ring half's reset synchronizer at +4.2 ps under the
   833 ps bound in shift mode, where rst_n had the core budget of 500 ps.
   rst_n comes from the same register in both modes, so it keeps its
   250 ps in shift mode at both partitions (commit 4bd587c). That path then
   kept +85 ps in the slice and more in fec_stats.
2. The second stepping on the grade's fec_stats missed the 663 ps bound on
   hist2's write data by 93.2 ps, on the patch's new path from
   u_sweep.frame_position through a tap, the spare region and a hook. Its
   hooks, taps and spare gates are LVT in the grade (``eco_vt``), which
   grade-04 describes.
3. The spread bound was missed at FF with a hold allowance of 10 ps, and at
   both corners once the top's tree came 70 ps late. The allowance is 60 ps
   and the top's tree takes BUFx8 and BUFx12f alone (grade-03).
4. Sign-off's electrical check found the slice's ring_rst_n on logic with
   no buffer. Timing-driven placement had buffered ring_rst_n and
   ring_in_frame, the port buffering step took those buffers for the ports'
   own, and repair removed the one at ring_rst_n. The grade's slice keeps
   such buffers (``keep_port_rebuffers``, commit 450f2aa).

No SLVT cell was needed at any level. The Vt mix of each stage database of
the closing layout is below, with the base's final mix beside it.

==========  =========  =========  =========  =========  ==============  ==========
Level       Placement  Tree       Global     Final      LVT flip-flops  Base final
                                  route                 final
==========  =========  =========  =========  =========  ==============  ==========
fec_slice   14.0% LVT  14.0% LVT  10.1% LVT  10.1% LVT  58              2.1% LVT
fec_stats   9.9% LVT   16.2% LVT  11.5% LVT  11.5% LVT  6               4.9% LVT
dunite_fec  6.1% LVT   11.4% LVT  14.2% LVT  15.3% LVT  0               9.9% LVT
==========  =========  =========  =========  =========  ==============  ==========

The rest of each level is RVT. The base's LVT cells are its clock trees and
some repair cells. Repair at global routing took LVT cells in the slice
back to RVT where the paths had room, so its share fell from 14.0% to
10.1%.

The worst paths of the closing layout at SS, read by cause, are below.
Slacks are the flow's own.

==========  =====  ======  ===================================================  =========
Level       Mode   Cause   Path                                                 Slack, ps
==========  =====  ======  ===================================================  =========
fec_slice   func   logic   u_slots.capture_low to u_slots.candidate             +20.9
fec_slice   func   logic   u_reader.sym_data to u_syndrome.syndrome             +27.3
fec_slice   func   port    frz_valid to u_wake.freeze_seq, 500 ps outside       +19.5 at
                                                                                the tree
fec_slice   shift  port    ring_rst_n to the ring reset synchronizer, 833 ps    +85.0
fec_stats   func   port    u_trigger.sum_data to sum_data, with the 60 ps       +8.1
                           hold allowance's cells
fec_stats   shift  ring    u_ring_stop.core_address to core_rdata, 833 ps       +51.2
dunite_fec  func   port    sum_data_q to sum_data, 500 ps outside               +7.2
dunite_fec  shift  ring    u_ring_stop.core_address to core_rdata, 833 ps       +132.6
==========  =====  ======  ===================================================  =========

No path was set by skew or by an SRAM. The ports come first, since the
top's sum_* and trig_* keep their 500 ps outside at 833 ps and fec_stats'
outputs carry the allowance's hold cells. The slice's own logic, the Chien
search and the syndrome fan-in, keeps about 20 ps.

The flow's final figures of the closing layout, before sign-off:

==========  ==========  =========  ======  ==============
Level       Setup, ps   Hold, ps   Cells   Area, um2
==========  ==========  =========  ======  ==============
fec_slice   +20.9       +12.0      43,085  see signoff-07
fec_stats   +8.1        +9.1       10,605  see signoff-07
dunite_fec  +7.2        +13.3      13,505  see signoff-07
==========  ==========  =========  ======  ==============

Not judged here: sign-off's own figures, which signoff-07 gives.
