scan-01: scan-enable slew at the derivative's top
=================================================

The derivative's top failed sign-off's slew check once its slices had been
laid out again from the repaired RTL. 48 enable pins at SS were over the
limit, all on one net of the scan-enable tree:

.. code-block:: text

   fail slew/func/SS: 48 pins over; worst u_beat_copy1.cw_data[25]$_DFF_P_/SE
        0.4038 ns (at most 0.32)

Stitching builds the tree with BUFx4 drivers of at most 24 loads. In the
stages after it, repair regrouped the tree: after the clock tree 47 loads of
the beat copy, the distributor and the port registers hung on one BUFx3,
which the global-route repair then sized down to a BUFx2. The router's timer
gives a net held by case analysis no transition, so neither repair saw the
slew that sign-off times, and the base and the grade passed only because
their trees came out otherwise.

Two fixes were tried on the derivative alone, each through a layout of its
three levels and sign-off's timing and electrical checks of its top. The
figures are listed below.

=====================================  ==================  ==================  ==================
Figure, top at SS                      Before              Tree kept from      Tree repaired with
                                                           repair              scan_en free
=====================================  ==================  ==================  ==================
enable pins over the slew limit        48                  34                  0
worst slew                             0.404 ns (beat      1.471 ns            within the limit
                                       copy)               (u_slice3/scan_en)
setup / hold slack                     pass                pass                +64.9 / +6.3 ps
=====================================  ==================  ==================  ==================

Keeping the tree as stitching builds it leaves its upper nets, which run to
the slices' scan_en pins, without the buffers that repair gives them. The
routed stage (flow/eco.tcl) therefore lifts the case analysis on scan_en
where a level asks for it, repairs the limits that then show (48 before, 0
after, in the router's own count) and reads the constraints again. Only the
derivative's top asks for it (flow/dunite_fec/compact.tcl), so the other
layouts are unchanged.

Not run: the same repair on the base's and the grade's tops and on the
partitions, whose trees passed sign-off's slew check in release 1.7.
