signoff-13: closing run of release 1.7
======================================

Every level of the three products and both steppings was laid out from a
clean checkout of ebd57d1, which holds the window change of release 1.7.
The sign-off command then ran on those layouts from clean checkouts of
b8f4b27 (fec_stats, fec_stats_compact, fec_stats_1200 and
fec_stats_1200_eco), 951d899 (fec_stats_eco and fec_stats_compact_eco) and
9d8f340 (the slices and tops), which differ in the slice's RTL change of
ebd57d1, the slice testbench and documents only. The project's checks ran
from the checkout of ebd57d1.

Six fec_stats runs went side by side with the three products' layouts and
the testbench work, and the coverage builds of fec_stats_eco and
fec_stats_compact_eco were ended by the kernel for lack of memory
("Verilator threw signal 9"). Both ran again from 951d899, with at most
five runs at once from then on.

The base's two tops were first started beside the slice runs. The second
stepping's top could not time its power without the run of its fec_stats
(no file build/signoff/fec_stats_eco/report.json), so both were stopped and
started again once the partitions' runs had ended.

The verdicts are listed below.

========================  ===============  ==========================================
Configuration             Verdict          Open items
========================  ===============  ==========================================
fec_slice                 SIGNOFF PASS     none
fec_stats                 SIGNOFF OPEN     power_mw, 18.781 mW (18.43)
dunite_fec                running          no verdict: every check reached passed, run not ended
fec_stats_eco             SIGNOFF OPEN     power_mw, 18.799 mW (18.43)
dunite_fec_eco            running          no verdict: every check reached passed, run not ended
fec_slice_compact         running          no verdict: clocks failed (slew at TT), the run had not ended
fec_stats_compact         SIGNOFF PASS     none
dunite_fec_compact        not run          no time left after its slice run
fec_stats_compact_eco     SIGNOFF PASS     none
dunite_fec_compact_eco    not run          no time left after its slice run
fec_slice_1200            SIGNOFF PASS     none
fec_stats_1200            SIGNOFF PASS     none
dunite_fec_1200           not run          no time left after its slice run
fec_stats_1200_eco        SIGNOFF PASS     none
dunite_fec_1200_eco       not run          no time left after its slice run
========================  ===============  ==========================================

The derivative's slice fails its clock slew at TT:

.. code-block:: text

   fail slew/func/TT: 84.543 ps (at most 60), u_reader.r_data[88]$_DFFE_PP_/CLK; 53 of 5866 pins over

The pin's leaf, clknet_leaf_76__06187_, has 57 registers behind one gated
clock on a BUFx12f. It is listed in signoff/pending and not fixed.

The project's checks pass on the three products and both steppings except
the base's insertion delay inside the slices:

.. code-block:: text

   FAIL insertion delay slow (final): max 573.8 ps (limit 595.0), ... inside u_slice0 348.0 ps over 320.0

Not run or not ended: the base's two tops and the derivative's slice run were still running when the session ended, with every check they had reached passed (the derivative's slice but for its clocks), and the derivative's and the grade's tops and second-stepping tops were not started. make handoff was run for the fec_stats of the three products and the base's fec_slice only.
