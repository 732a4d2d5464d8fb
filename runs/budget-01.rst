budget-01: the top's output budgets in the flow and in sign-off
===============================================================

At the grade's top the flow's own timing reads -3.4 ps on the sum_data
outputs and sign-off +66.6 ps (grade-06, signoff-08), and the base's top
shows the same gap: +117.3 ps in the flow against +179.1 ps in sign-off on
sum_data[3]. Both read the 500 ps budget from at_mean_arrival in the top's
func.sdc. Release 1.3 also carries hold buffers on those outputs that the
flow's own hold figure (+73.4 ps at FF on sum_data[44] in the grade) does
not need. The saved databases, logs and sign-off folders of signoff-08's
build were read, and the final and cts databases timed again in the router
and in OpenROAD.

Two suspects were ruled out. Sign-off does not time a top flat: its top
session reads the top's DEF with fec_slice and fec_stats as LEF blocks and
Liberty views (the slack check notes "timed by the project's Liberty views
as given, not flat: fec_slice, fec_stats"), and the helper leaves block
masters out of the mean. It averages over 2,608 clk registers of the
grade's top at SS, the same 2,608 that the router's session counts, with
means of 509.5 ps (sign-off's extraction) and 502.9 ps (the flow's), both
midway between early and late. Nor do the two corners loaded together
move the register: the flow's session takes u_beat_copy1.cw_seq[3], whose
midway arrival at SS is 502.9 ps, the mean itself, and with the slow
corner alone the router takes u_beat_copy1.cw_data[204], also at the mean,
and reads -3.8 ps.

The cause is how the two timers count an output budget from the same
register. The router takes the reference register's arrival on the capture
side, early for setup and late for hold, and credits reconvergence; sign-off
takes the arrival on the data's own side, late for setup and early for hold,
with no credit. Input budgets are counted alike by both (the router's
cw_data[7] counts its 400 ps from the register's late arrival, 538.7 ps).
On the grade's final layout with the flow's parasitics and the same
register named, the router reads:

::

       2.4 1300.2 ^ u_beat_copy1.cw_seq[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -30.0 1270.2   clock uncertainty
      12.0 1282.2   clock reconvergence pessimism
    -500.0  782.2   output external delay
             -3.4   slack (VIOLATED)

and OpenROAD, with the DEF of the same layout and the same parasitics:

::

       3.1 1371.6 ^ u_beat_copy1.cw_seq[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -30.0 1341.6   clock uncertainty
       0.0 1341.6   clock reconvergence pessimism
    -500.0  841.6   output external delay
             56.0   slack (MET)

The router's report_arrival gives ``(clk ^) r 467.217:538.667`` at SS and
``276.880:316.500`` at FF for that register, so the router counts setup
from 467.2 + 12.0 ps and hold from 316.5 - 6.2 ps, where sign-off counts
538.7 ps (546 ps on its own extraction) and 276.9 ps. The remaining 10 ps
of the grade's setup gap comes from the two extractions.

The surplus hold buffers come from the route step. The sum_data paths hold
no hold buffer after the clock tree, 165 after global routing and 199 in
the final base top (173 in the grade's). At global routing the router read
-7.3 ps of hold at FF on sum_data[0] of the grade, counted from the
register's late arrival (344.4 ps), against a margin of 10 ps. On the
final layout the two counts of that kind differ by 33.4 ps at FF, far more
than the 7.3 ps missed, so as sign-off counts these paths needed no hold
buffer.

The fix is flow/port_reference.tcl. After the constraints are read, it sets
every output delay that has a reference register again, on the same
register, shifted by the difference between the two counts, taken from
each port's own path end: setup at the first corner loaded (slow) and hold
at the last (fast). It must be sourced (``source
$flow_dir/port_reference.tcl``) in cts.tcl after the ``estimate_parasitics
-placement`` that follows ``read_constraints`` (line 51), in route.tcl
after the first ``estimate_parasitics -global_routing`` (line 24), in
eco.tcl after each of its four ``read_constraints`` (lines 24, 170, 249
and 274), and in final.tcl after the ``read_constraints`` that follows
``read_spef`` (line 32); top_revision.tcl may take it after its
``read_constraints`` at line 190, for its reports only. It is on where
``port_reference`` is ``signoff``: ``set port_reference signoff`` goes in
flow/dunite_fec/settings.tcl, and flow/dunite_fec/compact.tcl and
grade_1200.tcl, read after it, set ``port_reference flow``, so the
derivative's and the grade's tops run as before. The partitions' settings
leave it unset. The file is not a stage script nor a level's file, so the
Makefile's layout_common must list it for the stage keys.

To show it, the base top's clock tree, routing, routed repair and final
steps were run by the router at 4 threads in build/fix from the release's
detailed placement and routed partitions, with copies of the stage scripts
that source the file as above and a copy of settings.tcl that sets
``port_reference signoff`` (70802e5's code). The same steps from unchanged
copies rebuilt the release's final DEF byte for byte. Sign-off ran ``signoff
run signoff/dunite_fec.toml --only slack --out build/so-slack`` on the
release layout and the same with a copy of the configuration that names the
rebuilt DEF (``--out build/so-slack-fix``), each 45 s. The flow's figures
are from the router with the final database and the flow's SPEF, the file
sourced where noted.

========================================  ===============  ===============  ===============
Base top, ps                              release layout   release layout,  rebuilt with
                                                           file sourced     the fix
========================================  ===============  ===============  ===============
flow, sum_data setup at SS                +117.3           +174.5           +276.7
sign-off, sum_data setup at SS            +179.1           +179.1           +280.6
flow, sum_data hold at FF                 +68.8            +99.7            +63.6
sign-off, sum_data hold at FF             +94.4            +94.4            +58.6
flow, worst setup / hold                  +114.4 / +5.3    +114.4 / +5.3    +118.2 / +9.7
sign-off, worst setup SS / hold FF        +121.0 / +3.4    +121.0 / +3.4    +116.6 / +7.8
hold buffers on the sum_data paths        199              199              37
cells                                     14,143           14,143           14,412
========================================  ===============  ===============  ===============

With the fix the flow's sum_data slack agrees with sign-off's within 4 ps
at SS and 5 ps at FF, on both layouts. The rebuilt top needs 162 fewer hold
buffers on sum_data and gains 100 ps of setup there; its cell count rose
by 269 in all, which was not traced. Sign-off took sum_data_q[25] as the
register at SS and u_distributor.stage1_data[38] at FF; the flow keeps its
own two-corner register, u_distributor.stage1_data[38], whose arrival the
file reads.

The grade's top keeps its layout, since the file is off for it. Timed again
with the file sourced, its final layout reads +56.1 ps of setup on
sum_data[44] and +98.2 ps of hold on sum_data[40], against sign-off's
+66.6 and +92.0 ps. The cause there is the same; the 10.5 ps left at setup
is the difference of the extractions named above.

Left open and found: at the corner where a check does not bind the file
applies the other corner's shift, so the rebuilt top's sum_data read
+393.0 ps of setup at FF against sign-off's +371.1 ps and +93.5 ps of hold
at SS against +111.8 ps. Outputs launched inside a partition keep a gap
from the extractions on the launch side: scan_out[2] reads +236.1 ps in the
flow with the file against +223.9 ps in sign-off on the release layout, and
+123.5 against +116.6 ps on the rebuilt one, sign-off's worst setup path;
its cause was not traced further. The rebuilt top's views, GDS, second
stepping and the project's own checks were not run, the partitions were
not run with the file, and the file was not run in the committed stage
scripts, which it is for the lead to change.
