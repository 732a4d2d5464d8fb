handoff-01: standard hand-off constraints and their plain-session check
=======================================================================

Until this run every product's hand-off SDC (build/handoff/LEVEL/LEVEL_func.sdc
and _shift.sdc, and the same under compact/, 1200/ and eco/) was a copy of
the committed constraints, which source the sign-off command's helper and
call its at_mean_arrival procedure for every port budget. Chip integration
could not read them without that command, and the helper resolves the
reference register from whatever session reads the file.

``make handoff`` now writes the constraints of each level as standard SDC,
one file for each mode and corner (LEVEL_MODE_CORNER.sdc), from the level's
committed constraints and its final layout (scripts/handoff_sdc.tcl, one
OpenROAD session a file). The session reads the layout as sign-off reads a
level: the final DEF with the partitions and SRAMs as their LEF and Liberty
views, one corner alone, the parasitics that the level's sign-off run
extracted from the same layout, and sign-off's own copies of the cell
libraries. It sources the committed constraints after the tree is marked
built and writes what the timer holds with write_sdc, so every port budget
names its reference register by ``-reference_pin``. A register pin was
chosen over a clock latency, since the integrator's timer then takes the
arrival from the delivered netlist and parasitics at its own corner, with
early and late values, as sign-off does, and the register is a leaf of the
level's own netlist (sign-off counts no register inside a partition at the
top). The generator refuses a sign-off run whose report does not record the
handed-off DEF with the same sha256.

Two first tries named other registers than sign-off. On the flow's own
parasitics (final.spef) the base top's func SDC at SS named
u_distributor.stage1_data[67]; by sign-off's arrivals in this run's
``--only slack`` run (build/so-slack) that register lies 3.3 ps after the
mean of 475.4 ps, where sign-off's sum_data_q[52] lies 0.03 ps before it.
With the kit's cell libraries 13 of the base's 15 shift-mode files named
other registers than sign-off (the top at SS release_delay[1]), because
OpenSTA passes no clock through a clock gate whose test enable is held at 1
and the gated registers dropped out of the mean. Sign-off's copies of the
SEQ libraries time them.

``make -j4 handoff`` with the scripts of 49849b6, in a build folder copied from signoff-08's
build of release 1.3 with the parasitics, Liberty copies and reports of its
sign-off runs, rebuilt no stage (every stage key equal) and took 16
minutes. It wrote 90 files, 30 for each product, and every file names,
clock by clock, the same reference registers as signoff-08's effective
constraints for the same configuration, mode and corner (90 of 90). The
tops' func registers for clk are below.

=======  ==============================  ==============================  ==============================
Corner   base                            compact derivative              1.2 GHz grade
=======  ==============================  ==============================  ==============================
SS       sum_data_q[52]                  u_distributor.stage1_data[200]  u_beat_copy1.cw_data[225]
TT       u_ring_stop.read_data_hold[26]  cw_data_q[244]                  u_beat_copy1.cw_data[69]
FF       u_distributor.stage2_data[27]   u_beat_copy2.cw_data[242]       cw_data_q[63]
=======  ==============================  ==============================  ==============================

The check (scripts/handoff_sdc_check.tcl, run by ``make handoff`` after
each level and by ``make check-handoff-sdc``) reads a written file in a
plain OpenSTA session with the kit's Liberty files at the corner, the
SRAMs' and partitions' views, the level's hand-off netlist and the file
alone, and no parasitics, since it judges the file and not the timing. It
fails on any command that is not one of SDC's own or names a path of the
machine, on any warning or error of read_sdc, on a ``source`` (the
session refuses it), and when no input path or no output path is timed or
no output budget counts from a reference register. All 90 files passed.
The base top's func file at SS reports, without parasitics:

::

    input  max paths  449  worst slack     245.1 ps  cw_data[25] to cw_data_q[25]$_DFF_P_/D
    input  min paths  447  worst slack      33.0 ps  scan_in[52] to u_slice3/scan_in[4]
    output max paths  159  worst slack     196.6 ps  sum_data_q[31]$_DFF_P_/QN to sum_data[31]
    output min paths  159  worst slack      51.7 ps  u_beat_copy3.cw_data[69]$_DFF_P_/QN to scan_out[79]
    PASS hand-off constraints build/handoff/dunite_fec/dunite_fec_func_slow.sdc at slow

The check was seen to fail on the form handed off until now, the top's
committed func.sdc, at SS. That case is the first of its self-test, which
``make handoff``, ``make check-handoff-sdc`` and ``make check-self-test``
run first and which passes only if the check fails for the refused
source:

::

    FAIL hand-off constraints constraints/dunite_fec/func.sdc: not read as standard SDC:
    line 6: source is no SDC command
    line 37: if is no SDC command
    ...
    read_sdc stopped: Error: func.sdc, 6 the constraints source /opt/signoff/sdc.tcl, which an integrator does not have

For the derivative the session refused the base's constraints, which the
derivative's file sources first. A written file with one reference
register renamed to one that the top lacks, and another with one port
renamed, each failed on read_sdc's warning (``pin
'sum_data_q[52]$_DFF_X_/CLK' not found``, ``port 'cw_data[400]' not
found``). The self-test keeps such a case in
tests/cases/handoff_unknown_register.sdc, which must fail for its register.
``make OUTLINE=base check-handoff-sdc`` read the base's 30 files again in
3.7 minutes.

Not checked or left open: the files depend on the level's sign-off run on
the same layout, so a layout that sign-off has not run cannot be handed
off. The generator reads sign-off's copies of the cell libraries from its
run folder, whose layout the sign-off command's help does not describe
(the parasitics' place it does); if they move, the shift-mode registers
would silently follow the kit's libraries again, and only a comparison as
in this run would show it. Sign-off's record of each run's effective
constraints was compared by hand for this run, not by the check. In shift
mode an integrator's OpenSTA session with the kit's libraries leaves the
registers behind the clock gates untimed, which the integration notes
state. The check reads no parasitics, so its slacks are not sign-off's.
