top-final-11: partition clock spine and a taller north band
===========================================================

Cause
-----

The top's own registers were swapped for scan flops and chained, and the
partition's new views came in. The tree builder then put the clock pins of
partitions 4 to 7 up to 55 ps behind their target at the fast corner, which the
trim buffers cannot take back, since they only add delay. Each late partition
missed hold on its 640 DFI inputs, and the clock stage added 4,618 hold buffers
to the 4 um south band (top-cts-08):

.. code-block:: text

   cts: fast corner, top registers at a mean of 320.0 ps, partition clock pins at
     122.2, 122.2, 130.8, 130.7, 202.1, 202.7, 212.6, 212.7 ps, insertion 163.2 ps
   [INFO RSZ-0032] Inserted 4618 hold buffers.

Tapping each partition from a net of the tree's trunk put their long wires on
the trunk, and once routed the whole tree read 140 ps later than the clock
stage had estimated (top-route-09). A spine of its own for the partitions
fixed that, but the flow's two-corner session still referred the DFI inputs to
one register that ran 20 to 37 ps ahead of the fast corner's mean. Sign-off
times each corner alone against that corner's own mean. With the inputs' hold
taken at the fast mean, the tree stage's hold buffers fell from 3,648 to 594
(top-cts-10).

With 74 rows in the north band, global routing overflowed above ``u_part4`` in
every variant, moved ports and fewer hold buffers included. Detailed routing
left 31 to 58 markers there, and taking up their nets and routing them again
did not converge (45, 40 and then 1,050 markers).

Fix
---

- The partitions' clock pins hang on a spine from the ``clk_core`` port (a
  BUFx16f root, a BUFx16f branch over each half of the die, a BUFx8 at each
  pin). Where the tree comes out faster than the spine, BUFx4 delay buffers
  ahead of the tree's root hold every partition ahead of its target (4 here),
  and BUFx4 trim buffers then bring each pin to the top's mean less the
  partition's insertion delay.
- Input hold is taken at the fast corner's mean, as sign-off takes it.
- The north band has 100 rows (27.000 um), so the die is 399.168 by
  217.620 um, and the bump map has five rows.
- The top's registers join each chain after ``u_part7``, so no partition input
  is rewired, and each port's net takes its port's name in the final views.

=====================================  ============  ============
Figure                                 top-cts-08    top-final-11
=====================================  ============  ============
Hold buffers at the clock stage        4,618         1,810
Global routing                         failed        0 overflow
Router markers                         not reached   0
Routing time                           not reached   111 s
Setup on extracted wires, SS (flow)    not reached   +40.9 ps
Hold on extracted wires, FF (flow)     not reached   +2.8 ps
=====================================  ============  ============

At the final stage the partitions' clock pins arrive 30 to 40 ps earlier than
the clock stage estimated, so their registers run ahead of the top's mean by
about 40 ps at the fast corner and 75 ps at the slow one. The flat checks see
this: the port registers of the whole die spread 111 ps at the slow corner,
and flat setup misses by 16.2 ps from the last top register of chain 1 to
``scan_out[1]``. The partition's own port registers stay within 16 ps of
their mean.

Trim on the extracted top (top-final-12)
----------------------------------------

The reroute stage now extracts the routed top, measures each partition's clock
pin against its target, and adds BUFx4 trim buffers at the pin, counted from
the delay that one buffer adds on estimated wires (24.5 ps slow, 14.1 ps
fast). It placed 2 or 3 a partition and routed them with no marker.

=====================================  ============  ============
Figure                                 top-final-11  top-final-12
=====================================  ============  ============
Partition clock pins early, SS         52 to 84 ps   10 to 31 ps
Partition clock pins early, FF         35 to 48 ps   5 to 17 ps
Flat setup, func, SS                   -16.2 ps      +32.9 ps
Flat hold, FF                          +2.9 ps       +7.5 ps
Port registers from their mean, SS     95.4 ps       39.5 ps
Port registers from their mean, FF     76.3 ps       43.7 ps
=====================================  ============  ============

The die's port registers still lie up to 43.7 ps from their mean, against
30 ps. The top's own registers at its ports arrive up to 596 ps at the slow
corner, while the partitions' port registers are near 540 ps, because the
top's tree itself spreads about 100 ps (CTS-0912 reported 103.7 ps).
