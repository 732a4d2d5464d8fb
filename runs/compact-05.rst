compact-05: the derivative top's static drop
=============================================

In signoff-06 the derivative's top read 1.43% of static drop against the
base top's 0.37%, on a die 18% smaller. compact-05 traced the difference in
the voltage and current maps of both tops from signoff-06
(build/signoff/dunite_fec and dunite_fec_compact, ir/), the analysis
scripts that the sign-off wrote there, both tops' final DEF and the slices'
LEF views. It then ran ``signoff run signoff/dunite_fec_compact.toml --only
ir -j 4`` once on the unchanged layout of commit cbd8b13, copied from the
signoff-06 build. The repeat gave the same figures and voltage maps equal
byte for byte to signoff-06's.

Cause
-----

Both tops' worst nodes are the slices' supply nodes::

    base     drop/VSS 0.37014 % (at most 2), 2.59 mV at u_slice0 (154.926, 246.129)
    compact  drop/VDD 1.4277 % (at most 2), 9.99 mV at u_slice0 (138.51, 223.653)
    compact  drop/VSS 1.4256 % (at most 2), 9.98 mV at u_slice0 (138.51, 223.269)

The analysis gives a hardened block one supply node for each pin shape, at
the shape's midpoint, and puts the block's whole current on those nodes. A
slice's M6 pins run across its full width, so all of a slice's current
enters each pin at x = 138.51 um in the derivative and at 154.926 um in the
base. From there it flows along the pin to the nearest M7 joins. The
current map shows it for one VDD pin of u_slice0::

    M6,133.4800,220.9530,M6,138.5100,220.9530,1.443e-03
    M6,133.4800,220.9530,M7,133.4800,220.9110,1.415e-03
    M6,138.5100,220.9530,M6,144.2800,220.9530,1.265e-03
    M6,144.2800,220.9530,M7,144.2800,220.9110,1.240e-03

The pin is 0.288 um wide, so at the kit's 0.38 ohm a square it has
1.32 ohm/um. The 5.03 um to the join at 133.48 um carry 1.443 mA and drop
9.58 mV, and the join's 28 V6 cuts (0.29 ohm) drop 0.41 mV more, which is
the reported 9.99 mV. In the base the VDD midpoint lies 0.154 um from the
strap at 155.08 um, under the strap's own via, and the VSS midpoint lies
0.646 um from the join at 154.28 um (2.272 mA, 1.94 mV, and 0.65 mV in the
via, the reported 2.59 mV). The derivative's slices are 249.408 um wide, so
their midpoint falls almost halfway between two joins of each net. The
fourfold rise comes from where the midpoint falls and not from the grid.

The three candidates were compared in both tops as below.

* Joins. Every M7 strap is joined to every slice M6 pin of its net that it
  crosses, with no join missing on any pin: 23 a pin in the derivative and
  26 in the base, at the same 10.8 um pitch. The M7 straps keep the base's
  width, pitch and offset (0.544, 10.8 and 2.0 um).
* Feed points. Neither configuration sets power sources, so both feed
  every M7 strap over its whole length and hold it at the supply. All of
  the worst node's drop lies in the M6 pin and one V6 join.
* Current. Each slice takes 18.95 mW in both tops, and u_stats 19.14 and
  19.15 mW. A derivative slice has 10 pins of each net against 11, so each
  pin carries 2.71 mA against 2.46 mA.

With this lumping and the slices' present current, a midpoint exactly
halfway between two joins would give about 10.05 mV (1.44%), so the
figure cannot grow past that with any offset of the straps.

No change
---------

The top's grid was left as it is. Moving the M7 straps so that one lies on
a slice's midpoint would lower the reported figure without changing what a
slice's spread current meets, because a slice draws its current along the
whole pin, through all 23 joins. Spread evenly, that is about 0.12 mA a
join, which by hand arithmetic drops about 0.2 mV in the pin between two
joins. No file of flow/, constraints/ or signoff/ was changed, so neither
outline's layouts or results can move.

Figures
-------

The figures of each top are given below. The repeat is compact-05's own
run on the same layout as signoff-06's derivative.

=====================================  ==============  ==============  ==============
Figure                                 signoff-06,     signoff-06,     compact-05,
                                       base            compact         compact
=====================================  ==============  ==============  ==============
static drop, VDD                       0.26%, 1.82 mV  1.43%, 9.99 mV  1.43%, 9.99 mV
static drop, VSS                       0.37%, 2.59 mV  1.43%, 9.98 mV  1.43%, 9.98 mV
slice supply node, VDD                 0.70 mV         9.99 mV         9.99 mV
slice supply node, VSS                 2.59 mV         9.98 mV         9.98 mV
u_stats supply node, VDD and VSS       1.82, 1.95 mV   1.91, 2.10 mV   1.91, 2.10 mV
top's own cells, worst                 1.88 mV (VSS)   1.44 mV (VSS)   1.44 mV (VSS)
power                                  98.4 mW         98.3 mW         98.3 mW
slice pin midpoint x                   154.926 um      138.510 um      138.510 um
midpoint to nearest VDD join           0.154 um        5.03 um         5.03 um
midpoint to nearest VSS join           0.646 um        4.97 um         4.97 um
=====================================  ==============  ==============  ==============

The top's own worst cells lie in the west strip in both tops
(clkbuf_13_1__f_clk in the base, clkbuf_leaf_6_clk in the derivative).

Not checked
-----------

No analysis with each slice's current spread over its pins was run. The
sign-off has no setting for it, and the 0.2 mV above is hand arithmetic
only. The configurations still feed each M7 strap over its whole length, in
place of the specification's feed points about 50 um apart, as in ir-01.
Timing, routing and DRC were not run again, since no layout changed.
