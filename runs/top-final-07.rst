top-final-07: partition clocks trimmed against the top's registers
==================================================================

Cause
-----

The partition was laid out again on an outline of 45.792 by 183.870 um, and the
top followed it (die 399.168 by 210.600 um, pitch 50.112 um). On the new views
the tree put the top's registers at a mean of 511.5 ps at the slow corner and
307.8 ps at the fast corner, and the partitions' clock pins at 162 to 182 ps and
87 to 103 ps. The tree builder balances against the latest register in a
partition, so with an insertion delay of 246 to 312 ps (slow) and 148 to 180 ps
(fast), the partitions' registers ran 50 to 65 ps ahead of the top's at the fast
corner. Their error report and map outputs then missed hold into the top's
registers:

.. code-block:: text

   Startpoint: u_part5 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_report[5].row[2]$_DFF_P_
      90.8 ^ u_part5/clk_core (ckd_part)
     301.5 v u_part5/err_row[2] (ckd_part)
     355.9 ^ g_report[5].row[2]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
     -65.7   slack (VIOLATED)

Hold repair added 3,794 buffers, found no more room in the north band's fences
and left -64.3 ps (top-cts-06). Global routing then read -101.3 ps, and the run
was stopped after detailed routing with 36 markers. Three other limits of skew
for the tree builder (60 ps, none, and 25 ps without the wait for hold) left
-30 to -66 ps before repair.

Fix
---

After the tree, the clock stage takes the middle of the partition's insertion
delay from its timing views, at a clock slew of 20 ps (281.5 ps slow, 164.2 ps
fast), and puts BUFx4 buffers ahead of each partition's clock pin, one at a
time, until the pin lies within half a buffer of the top's mean less that
delay at either corner. The buffers join the partition's fence and are kept
from later repair.

==================================  ============  ============
Figure                              top-cts-06    top-final-07
==================================  ============  ============
Trim buffers a partition            none          2 or 3
Partition clock pins, slow          162 to 182    213 to 237
Partition clock pins, fast          87 to 103     115 to 132
Hold after the tree's repair        -64.3 ps      +10.4 ps
Hold buffers at the tree            3,794         1,020
Hold on global routes, before       -101.3 ps     -10.0 ps
Router markers                      36            0
Setup on extracted wires, SS        not reached   +30.8 ps
Hold on extracted wires             not reached   +11.2 ps
==================================  ============  ============

The pins stop at the slow corner's target, so at the fast corner the
partitions' registers still run 12 to 28 ps ahead of the top's mean.

Sign-off timing
---------------

``signoff run --only slack,electrical,clocks`` took 36 minutes, nearly all of
it in the clock check.

=====================================  ===========
Figure                                 Value
=====================================  ===========
Setup slack, func, SS                  +71.7 ps
Hold slack, func, FF                   +11.4 ps
Clock latency, SS                      492 ps
Clock skew                             95.2 ps
Port skew                              3.3 ps
Clock slew at register pins, TT        42.8 ps
=====================================  ===========

Electrical failed again on the partition's return data outputs, now bits 175,
460, 462 and 498 of each partition, and the top's buffer beside each:

.. code-block:: text

   fail slew/func/SS: 64 pins over; worst wire23895/A 0.3841 ns (at most 0.32), u_part4/ret_data[462] 0.3841 ns (at most 0.32)

The view gives each of these pins about 33 fF of the partition's own wire, and
the top adds about 2 fF, so the partition has to drive them from beside the
pin. The same wire sets the top's worst setup path by the flow,
``u_part3/ret_data[460]`` to ``ret_ch3_data[460]`` at +30.8 ps, with 554 ps
from the partition's clock pin to its output.

The layout took 3 minutes from the views to the GDS: placement 10 s, clock tree
22 s, routing 128 s, final views 4 s and the GDS merge 17 s. The GDS holds the
partition's own GDS, which the merge checked against the LEF outline.
