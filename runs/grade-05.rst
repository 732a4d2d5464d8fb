grade-05: idle power and leakage of the grade against the base
===============================================================

Idle standard-cell power must be at most 15% of the full-load figure,
both measured on the grade. ``make GRADE=1200 checks`` ran the top's
testbench at 833 ps on the RTL for the workload and idle activity, and
timed power flat at the typical corner on the grade's final netlists
(closing layout, commit 450f2aa). The base's figures come from the same
check on the base's final netlists at 1.0 GHz, which equal signoff-06's.

========================  ===========  ===========  ========
Figure, typical corner    Base         Grade        Change
========================  ===========  ===========  ========
workload, cells           137.921 mW   171.085 mW   +24%
idle, cells               2.416 mW     3.008 mW     +24%
idle over workload        1.8%         1.8%
SRAMs, workload           67.890 mW    80.842 mW    +19%
leakage, cells, idle      43.1 uW      61.2 uW      +42%
of it combinational       29.3 uW      46.7 uW      +59%
of it sequential          8.5 uW       9.1 uW       +7%
of it clock network       5.3 uW       5.4 uW       +2%
LVT share of cells        2.1 to 9.9%  10.1 to      grade-02
                                       15.3%
========================  ===========  ===========  ========

Full-load power rises about as the clock does, 20%, and a little more with
the grade's 3% more cells in a slice (43,085 against 41,641). Leakage rises by 42%, nearly all
of it in the combinational LVT cells that placement and repair put on the
critical paths. At the typical corner it is still a small part of idle
power, which is mostly the clock tree up to the root clock gates and the
registers' internal power there, and scales with the clock. The ratio
therefore stays at 1.8%, far under the 15% limit, and the Vt plan's cost in
leakage does not bind.

At SS leakage is several times the typical figure (about seven times for
ASAP7's cells), which would make the grade's cell leakage about 0.43 mW
against an idle figure of about 3 mW. That is an estimate from the typical
corner and was not measured.

Not checked: power at the slow or fast corner, and power with the SRAMs'
own leakage models, which the fakeram views do not give.
